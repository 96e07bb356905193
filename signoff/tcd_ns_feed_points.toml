# Generated from the floorplan by flow/feed_points.tcl (build/ns/floorplan/feed_points.toml);
# make check-feed-points OUTLINE=ns fails when the two differ.
[power]
sources.VDD = [["M9", 7.160, 27.050], ["M9", 7.160, 31.050], ["M9", 7.160, 35.050], ["M9", 7.160, 39.050], ["M9", 7.160, 43.050], ["M9", 7.160, 77.050], ["M9", 7.160, 81.050], ["M9", 7.160, 85.050], ["M9", 7.160, 89.050], ["M9", 7.160, 93.050], ["M9", 7.160, 127.050], ["M9", 7.160, 131.050], ["M9", 7.160, 135.050], ["M9", 7.160, 139.050], ["M9", 7.160, 143.050], ["M9", 61.160, 27.050], ["M9", 61.160, 31.050], ["M9", 61.160, 35.050], ["M9", 61.160, 39.050], ["M9", 61.160, 43.050], ["M9", 55.160, 27.050], ["M9", 55.160, 31.050], ["M9", 55.160, 35.050], ["M9", 55.160, 39.050], ["M9", 55.160, 43.050], ["M9", 49.160, 27.050], ["M9", 49.160, 31.050], ["M9", 49.160, 35.050], ["M9", 49.160, 39.050], ["M9", 49.160, 43.050], ["M9", 61.160, 77.050], ["M9", 61.160, 81.050], ["M9", 61.160, 85.050], ["M9", 61.160, 89.050], ["M9", 61.160, 93.050], ["M9", 55.160, 77.050], ["M9", 55.160, 81.050], ["M9", 55.160, 85.050], ["M9", 55.160, 89.050], ["M9", 55.160, 93.050], ["M9", 49.160, 77.050], ["M9", 49.160, 81.050], ["M9", 49.160, 85.050], ["M9", 49.160, 89.050], ["M9", 49.160, 93.050], ["M9", 61.160, 127.050], ["M9", 61.160, 131.050], ["M9", 61.160, 135.050], ["M9", 61.160, 139.050], ["M9", 61.160, 143.050], ["M9", 55.160, 127.050], ["M9", 55.160, 131.050], ["M9", 55.160, 135.050], ["M9", 55.160, 139.050], ["M9", 55.160, 143.050], ["M9", 49.160, 127.050], ["M9", 49.160, 131.050], ["M9", 49.160, 135.050], ["M9", 49.160, 139.050], ["M9", 49.160, 143.050], ["M9", 103.160, 27.050], ["M9", 103.160, 31.050], ["M9", 103.160, 35.050], ["M9", 103.160, 39.050], ["M9", 103.160, 43.050], ["M9", 97.160, 27.050], ["M9", 97.160, 31.050], ["M9", 97.160, 35.050], ["M9", 97.160, 39.050], ["M9", 97.160, 43.050], ["M9", 103.160, 77.050], ["M9", 103.160, 81.050], ["M9", 103.160, 85.050], ["M9", 103.160, 89.050], ["M9", 103.160, 93.050], ["M9", 97.160, 77.050], ["M9", 97.160, 81.050], ["M9", 97.160, 85.050], ["M9", 97.160, 89.050], ["M9", 97.160, 93.050], ["M9", 103.160, 127.050], ["M9", 103.160, 131.050], ["M9", 103.160, 135.050], ["M9", 103.160, 139.050], ["M9", 103.160, 143.050], ["M9", 97.160, 127.050], ["M9", 97.160, 131.050], ["M9", 97.160, 135.050], ["M9", 97.160, 139.050], ["M9", 97.160, 143.050]]
sources.VSS = [["M9", 34.160, 2.151], ["M9", 34.160, 6.050], ["M9", 34.160, 10.050], ["M9", 34.160, 14.050], ["M9", 34.160, 18.050], ["M9", 28.160, 2.151], ["M9", 28.160, 6.050], ["M9", 28.160, 10.050], ["M9", 28.160, 14.050], ["M9", 28.160, 18.050], ["M9", 22.160, 2.151], ["M9", 22.160, 6.050], ["M9", 22.160, 10.050], ["M9", 22.160, 14.050], ["M9", 22.160, 18.050], ["M9", 34.160, 52.050], ["M9", 34.160, 56.050], ["M9", 34.160, 60.050], ["M9", 34.160, 64.050], ["M9", 34.160, 68.050], ["M9", 28.160, 52.050], ["M9", 28.160, 56.050], ["M9", 28.160, 60.050], ["M9", 28.160, 64.050], ["M9", 28.160, 68.050], ["M9", 22.160, 52.050], ["M9", 22.160, 56.050], ["M9", 22.160, 60.050], ["M9", 22.160, 64.050], ["M9", 22.160, 68.050], ["M9", 34.160, 102.050], ["M9", 34.160, 106.050], ["M9", 34.160, 110.050], ["M9", 34.160, 114.050], ["M9", 34.160, 118.050], ["M9", 28.160, 102.050], ["M9", 28.160, 106.050], ["M9", 28.160, 110.050], ["M9", 28.160, 114.050], ["M9", 28.160, 118.050], ["M9", 22.160, 102.050], ["M9", 22.160, 106.050], ["M9", 22.160, 110.050], ["M9", 22.160, 114.050], ["M9", 22.160, 118.050], ["M9", 34.160, 152.050], ["M9", 34.160, 156.050], ["M9", 34.160, 160.050], ["M9", 34.160, 164.050], ["M9", 34.160, 167.949], ["M9", 28.160, 152.050], ["M9", 28.160, 156.050], ["M9", 28.160, 160.050], ["M9", 28.160, 164.050], ["M9", 28.160, 167.949], ["M9", 22.160, 152.050], ["M9", 22.160, 156.050], ["M9", 22.160, 160.050], ["M9", 22.160, 164.050], ["M9", 22.160, 167.949], ["M9", 82.160, 2.151], ["M9", 82.160, 6.050], ["M9", 82.160, 10.050], ["M9", 82.160, 14.050], ["M9", 82.160, 18.050], ["M9", 76.160, 2.151], ["M9", 76.160, 6.050], ["M9", 76.160, 10.050], ["M9", 76.160, 14.050], ["M9", 76.160, 18.050], ["M9", 82.160, 52.050], ["M9", 82.160, 56.050], ["M9", 82.160, 60.050], ["M9", 82.160, 64.050], ["M9", 82.160, 68.050], ["M9", 76.160, 52.050], ["M9", 76.160, 56.050], ["M9", 76.160, 60.050], ["M9", 76.160, 64.050], ["M9", 76.160, 68.050], ["M9", 82.160, 102.050], ["M9", 82.160, 106.050], ["M9", 82.160, 110.050], ["M9", 82.160, 114.050], ["M9", 82.160, 118.050], ["M9", 76.160, 102.050], ["M9", 76.160, 106.050], ["M9", 76.160, 110.050], ["M9", 76.160, 114.050], ["M9", 76.160, 118.050], ["M9", 82.160, 152.050], ["M9", 82.160, 156.050], ["M9", 82.160, 160.050], ["M9", 82.160, 164.050], ["M9", 82.160, 167.949], ["M9", 76.160, 152.050], ["M9", 76.160, 156.050], ["M9", 76.160, 160.050], ["M9", 76.160, 164.050], ["M9", 76.160, 167.949]]
