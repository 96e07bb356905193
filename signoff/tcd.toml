include = ["signoff/tcd.limits.toml", "signoff/tcd_common.toml", "signoff/tcd_feed_points.toml"]

[files]
synth = "build/flow/synth/tcd.v"
def = "build/flow/final/tcd.def"
gds = "build/flow/final/tcd.gds"

# Hand-off views kept in views/, against the copies that make views has just built.
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/*.rpt"
built = "build/flow/handoff/*.rpt"

[[rebuilt]]
committed = "views/tcd_scan_chains.txt"
built = "build/flow/handoff/tcd_scan_chains.txt"
