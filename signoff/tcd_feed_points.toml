# Generated from the floorplan by flow/feed_points.tcl (build/flow/floorplan/feed_points.toml);
# make check-feed-points fails when the two differ.
[power]
sources.VDD = [["M9", 37.160, 4.000], ["M9", 37.160, 54.000], ["M9", 37.160, 104.000], ["M9", 85.160, 4.000], ["M9", 85.160, 54.000], ["M9", 85.160, 104.000], ["M9", 133.160, 4.000], ["M9", 133.160, 54.000], ["M9", 133.160, 104.000]]
sources.VSS = [["M9", 10.160, 29.000], ["M9", 10.160, 79.000], ["M9", 58.160, 29.000], ["M9", 58.160, 79.000], ["M9", 112.160, 29.000], ["M9", 112.160, 79.000], ["M9", 160.160, 29.000], ["M9", 160.160, 79.000]]
