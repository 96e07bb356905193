# Generated from the floorplan by flow/feed_points.tcl (build/flow/floorplan/feed_points.toml);
# make check-feed-points fails when the two differ.
[power]
sources.VDD = [["M9", 37.160, 2.151], ["M9", 37.160, 4.000], ["M9", 37.160, 8.000], ["M9", 37.160, 12.000], ["M9", 31.160, 2.151], ["M9", 31.160, 4.000], ["M9", 31.160, 8.000], ["M9", 31.160, 12.000], ["M9", 37.160, 46.000], ["M9", 37.160, 50.000], ["M9", 37.160, 54.000], ["M9", 37.160, 58.000], ["M9", 37.160, 62.000], ["M9", 31.160, 46.000], ["M9", 31.160, 50.000], ["M9", 31.160, 54.000], ["M9", 31.160, 58.000], ["M9", 31.160, 62.000], ["M9", 37.160, 96.000], ["M9", 37.160, 100.000], ["M9", 37.160, 104.000], ["M9", 37.160, 105.849], ["M9", 31.160, 96.000], ["M9", 31.160, 100.000], ["M9", 31.160, 104.000], ["M9", 31.160, 105.849], ["M9", 91.160, 2.151], ["M9", 91.160, 4.000], ["M9", 91.160, 8.000], ["M9", 91.160, 12.000], ["M9", 85.160, 2.151], ["M9", 85.160, 4.000], ["M9", 85.160, 8.000], ["M9", 85.160, 12.000], ["M9", 79.160, 2.151], ["M9", 79.160, 4.000], ["M9", 79.160, 8.000], ["M9", 79.160, 12.000], ["M9", 91.160, 46.000], ["M9", 91.160, 50.000], ["M9", 91.160, 54.000], ["M9", 91.160, 58.000], ["M9", 91.160, 62.000], ["M9", 85.160, 46.000], ["M9", 85.160, 50.000], ["M9", 85.160, 54.000], ["M9", 85.160, 58.000], ["M9", 85.160, 62.000], ["M9", 79.160, 46.000], ["M9", 79.160, 50.000], ["M9", 79.160, 54.000], ["M9", 79.160, 58.000], ["M9", 79.160, 62.000], ["M9", 91.160, 96.000], ["M9", 91.160, 100.000], ["M9", 91.160, 104.000], ["M9", 91.160, 105.849], ["M9", 85.160, 96.000], ["M9", 85.160, 100.000], ["M9", 85.160, 104.000], ["M9", 85.160, 105.849], ["M9", 79.160, 96.000], ["M9", 79.160, 100.000], ["M9", 79.160, 104.000], ["M9", 79.160, 105.849], ["M9", 139.160, 2.151], ["M9", 139.160, 4.000], ["M9", 139.160, 8.000], ["M9", 139.160, 12.000], ["M9", 133.160, 2.151], ["M9", 133.160, 4.000], ["M9", 133.160, 8.000], ["M9", 133.160, 12.000], ["M9", 127.160, 2.151], ["M9", 127.160, 4.000], ["M9", 127.160, 8.000], ["M9", 127.160, 12.000], ["M9", 139.160, 46.000], ["M9", 139.160, 50.000], ["M9", 139.160, 54.000], ["M9", 139.160, 58.000], ["M9", 139.160, 62.000], ["M9", 133.160, 46.000], ["M9", 133.160, 50.000], ["M9", 133.160, 54.000], ["M9", 133.160, 58.000], ["M9", 133.160, 62.000], ["M9", 127.160, 46.000], ["M9", 127.160, 50.000], ["M9", 127.160, 54.000], ["M9", 127.160, 58.000], ["M9", 127.160, 62.000], ["M9", 139.160, 96.000], ["M9", 139.160, 100.000], ["M9", 139.160, 104.000], ["M9", 139.160, 105.849], ["M9", 133.160, 96.000], ["M9", 133.160, 100.000], ["M9", 133.160, 104.000], ["M9", 133.160, 105.849], ["M9", 127.160, 96.000], ["M9", 127.160, 100.000], ["M9", 127.160, 104.000], ["M9", 127.160, 105.849]]
sources.VSS = [["M9", 16.160, 21.000], ["M9", 16.160, 25.000], ["M9", 16.160, 29.000], ["M9", 16.160, 33.000], ["M9", 16.160, 37.000], ["M9", 10.160, 21.000], ["M9", 10.160, 25.000], ["M9", 10.160, 29.000], ["M9", 10.160, 33.000], ["M9", 10.160, 37.000], ["M9", 4.160, 21.000], ["M9", 4.160, 25.000], ["M9", 4.160, 29.000], ["M9", 4.160, 33.000], ["M9", 4.160, 37.000], ["M9", 16.160, 71.000], ["M9", 16.160, 75.000], ["M9", 16.160, 79.000], ["M9", 16.160, 83.000], ["M9", 16.160, 87.000], ["M9", 10.160, 71.000], ["M9", 10.160, 75.000], ["M9", 10.160, 79.000], ["M9", 10.160, 83.000], ["M9", 10.160, 87.000], ["M9", 4.160, 71.000], ["M9", 4.160, 75.000], ["M9", 4.160, 79.000], ["M9", 4.160, 83.000], ["M9", 4.160, 87.000], ["M9", 64.160, 21.000], ["M9", 64.160, 25.000], ["M9", 64.160, 29.000], ["M9", 64.160, 33.000], ["M9", 64.160, 37.000], ["M9", 58.160, 21.000], ["M9", 58.160, 25.000], ["M9", 58.160, 29.000], ["M9", 58.160, 33.000], ["M9", 58.160, 37.000], ["M9", 52.160, 21.000], ["M9", 52.160, 25.000], ["M9", 52.160, 29.000], ["M9", 52.160, 33.000], ["M9", 52.160, 37.000], ["M9", 64.160, 71.000], ["M9", 64.160, 75.000], ["M9", 64.160, 79.000], ["M9", 64.160, 83.000], ["M9", 64.160, 87.000], ["M9", 58.160, 71.000], ["M9", 58.160, 75.000], ["M9", 58.160, 79.000], ["M9", 58.160, 83.000], ["M9", 58.160, 87.000], ["M9", 52.160, 71.000], ["M9", 52.160, 75.000], ["M9", 52.160, 79.000], ["M9", 52.160, 83.000], ["M9", 52.160, 87.000], ["M9", 112.160, 21.000], ["M9", 112.160, 25.000], ["M9", 112.160, 29.000], ["M9", 112.160, 33.000], ["M9", 112.160, 37.000], ["M9", 106.160, 21.000], ["M9", 106.160, 25.000], ["M9", 106.160, 29.000], ["M9", 106.160, 33.000], ["M9", 106.160, 37.000], ["M9", 112.160, 71.000], ["M9", 112.160, 75.000], ["M9", 112.160, 79.000], ["M9", 112.160, 83.000], ["M9", 112.160, 87.000], ["M9", 106.160, 71.000], ["M9", 106.160, 75.000], ["M9", 106.160, 79.000], ["M9", 106.160, 83.000], ["M9", 106.160, 87.000], ["M9", 166.160, 21.000], ["M9", 166.160, 25.000], ["M9", 166.160, 29.000], ["M9", 166.160, 33.000], ["M9", 166.160, 37.000], ["M9", 160.160, 21.000], ["M9", 160.160, 25.000], ["M9", 160.160, 29.000], ["M9", 160.160, 33.000], ["M9", 160.160, 37.000], ["M9", 154.160, 21.000], ["M9", 154.160, 25.000], ["M9", 154.160, 29.000], ["M9", 154.160, 33.000], ["M9", 154.160, 37.000], ["M9", 166.160, 71.000], ["M9", 166.160, 75.000], ["M9", 166.160, 79.000], ["M9", 166.160, 83.000], ["M9", 166.160, 87.000], ["M9", 160.160, 71.000], ["M9", 160.160, 75.000], ["M9", 160.160, 79.000], ["M9", 160.160, 83.000], ["M9", 160.160, 87.000], ["M9", 154.160, 71.000], ["M9", 154.160, 75.000], ["M9", 154.160, 79.000], ["M9", 154.160, 83.000], ["M9", 154.160, 87.000]]
