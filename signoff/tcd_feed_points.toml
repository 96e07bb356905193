# Generated from the floorplan by flow/feed_points.tcl (build/flow/floorplan/feed_points.toml);
# make check-feed-points fails when the two differ.
[power]
sources.VDD = [["M9", 39.560, 4.000], ["M9", 39.560, 54.000], ["M9", 39.560, 104.000], ["M9", 82.760, 4.000], ["M9", 82.760, 54.000], ["M9", 82.760, 104.000], ["M9", 136.760, 4.000], ["M9", 136.760, 54.000], ["M9", 136.760, 104.000]]
sources.VSS = [["M9", 14.960, 29.000], ["M9", 14.960, 79.000], ["M9", 58.160, 29.000], ["M9", 58.160, 79.000], ["M9", 112.160, 29.000], ["M9", 112.160, 79.000], ["M9", 155.360, 29.000], ["M9", 155.360, 79.000]]
