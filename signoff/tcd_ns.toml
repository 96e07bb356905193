name = "tcd-ns"
include = ["signoff/tcd.limits.toml", "signoff/tcd_common.toml", "signoff/tcd_ns_feed_points.toml"]

[files]
# The derivative is laid out from the east-west build's synthesis.
synth = "build/flow/synth/tcd.v"
def = "build/ns/final/tcd.def"
gds = "build/ns/final/tcd.gds"

# Hand-off views kept in ns/views/, against the copies that make views has just built.
[[rebuilt]]
committed = "ns/views/*.lef"
built = "build/ns/handoff/*.lef"

[[rebuilt]]
committed = "ns/views/*.lib"
built = "build/ns/handoff/*.lib"

[[rebuilt]]
committed = "ns/views/*.sdc"
built = "build/ns/handoff/*.sdc"

[[rebuilt]]
committed = "ns/views/*.rpt"
built = "build/ns/handoff/*.rpt"

[[rebuilt]]
committed = "ns/views/tcd_scan_chains.txt"
built = "build/ns/handoff/tcd_scan_chains.txt"
