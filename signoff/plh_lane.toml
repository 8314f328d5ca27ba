include = "signoff/plh_lane.limits.toml"
design = "designs/plh_lane.json"

[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/plh_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plh_lane.shift.sdc"]

# lane port budgets, from the top's paths in all four placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hdr_*"
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; the RTL ties the scan outputs low"

# the lane is fed where the top's TopMetal2 straps (6 um pairs every
# 90.72 um) cross its TopMetal1 supply pins, the same in every lane
[power]
sources.VDD = [
    ["TopMetal1", 56.7, 67.71], ["TopMetal1", 56.7, 158.43], ["TopMetal1", 56.7, 249.15],
    ["TopMetal1", 56.7, 339.87], ["TopMetal1", 56.7, 430.59], ["TopMetal1", 132.3, 67.71],
    ["TopMetal1", 132.3, 158.43], ["TopMetal1", 132.3, 249.15], ["TopMetal1", 132.3, 339.87],
    ["TopMetal1", 132.3, 430.59], ["TopMetal1", 207.9, 67.71], ["TopMetal1", 207.9, 158.43],
    ["TopMetal1", 207.9, 249.15], ["TopMetal1", 207.9, 339.87], ["TopMetal1", 207.9, 430.59],
    ["TopMetal1", 283.5, 67.71], ["TopMetal1", 283.5, 158.43], ["TopMetal1", 283.5, 249.15],
    ["TopMetal1", 283.5, 339.87], ["TopMetal1", 283.5, 430.59], ["TopMetal1", 359.1, 67.71],
    ["TopMetal1", 359.1, 158.43], ["TopMetal1", 359.1, 249.15], ["TopMetal1", 359.1, 339.87],
    ["TopMetal1", 359.1, 430.59], ["TopMetal1", 434.7, 67.71], ["TopMetal1", 434.7, 158.43],
    ["TopMetal1", 434.7, 249.15], ["TopMetal1", 434.7, 339.87], ["TopMetal1", 434.7, 430.59],
    ["TopMetal1", 510.3, 67.71], ["TopMetal1", 510.3, 158.43], ["TopMetal1", 510.3, 249.15],
    ["TopMetal1", 510.3, 339.87], ["TopMetal1", 510.3, 430.59], ["TopMetal1", 585.9, 67.71],
    ["TopMetal1", 585.9, 158.43], ["TopMetal1", 585.9, 249.15], ["TopMetal1", 585.9, 339.87],
    ["TopMetal1", 585.9, 430.59], ["TopMetal1", 661.5, 67.71], ["TopMetal1", 661.5, 158.43],
    ["TopMetal1", 661.5, 249.15], ["TopMetal1", 661.5, 339.87], ["TopMetal1", 661.5, 430.59],
    ["TopMetal1", 737.1, 67.71], ["TopMetal1", 737.1, 158.43], ["TopMetal1", 737.1, 249.15],
    ["TopMetal1", 737.1, 339.87], ["TopMetal1", 737.1, 430.59], ["TopMetal1", 812.7, 67.71],
    ["TopMetal1", 812.7, 158.43], ["TopMetal1", 812.7, 249.15], ["TopMetal1", 812.7, 339.87],
    ["TopMetal1", 812.7, 430.59], ["TopMetal1", 888.3, 67.71], ["TopMetal1", 888.3, 158.43],
    ["TopMetal1", 888.3, 249.15], ["TopMetal1", 888.3, 339.87], ["TopMetal1", 888.3, 430.59],
    ["TopMetal1", 963.9, 67.71], ["TopMetal1", 963.9, 158.43], ["TopMetal1", 963.9, 249.15],
    ["TopMetal1", 963.9, 339.87], ["TopMetal1", 963.9, 430.59], ["TopMetal1", 1039.5, 67.71],
    ["TopMetal1", 1039.5, 158.43], ["TopMetal1", 1039.5, 249.15], ["TopMetal1", 1039.5, 339.87],
    ["TopMetal1", 1039.5, 430.59], ["TopMetal1", 1115.1, 67.71], ["TopMetal1", 1115.1, 158.43],
    ["TopMetal1", 1115.1, 249.15], ["TopMetal1", 1115.1, 339.87], ["TopMetal1", 1115.1, 430.59],
    ["TopMetal1", 1190.7, 67.71], ["TopMetal1", 1190.7, 158.43], ["TopMetal1", 1190.7, 249.15],
    ["TopMetal1", 1190.7, 339.87], ["TopMetal1", 1190.7, 430.59], ["TopMetal1", 1266.3, 67.71],
    ["TopMetal1", 1266.3, 158.43], ["TopMetal1", 1266.3, 249.15], ["TopMetal1", 1266.3, 339.87],
    ["TopMetal1", 1266.3, 430.59], ["TopMetal1", 1341.9, 67.71], ["TopMetal1", 1341.9, 158.43],
    ["TopMetal1", 1341.9, 249.15], ["TopMetal1", 1341.9, 339.87], ["TopMetal1", 1341.9, 430.59],
    ["TopMetal1", 1417.5, 67.71], ["TopMetal1", 1417.5, 158.43], ["TopMetal1", 1417.5, 249.15],
    ["TopMetal1", 1417.5, 339.87], ["TopMetal1", 1417.5, 430.59], ["TopMetal1", 1493.1, 67.71],
    ["TopMetal1", 1493.1, 158.43], ["TopMetal1", 1493.1, 249.15], ["TopMetal1", 1493.1, 339.87],
    ["TopMetal1", 1493.1, 430.59], ["TopMetal1", 1568.7, 67.71], ["TopMetal1", 1568.7, 158.43],
    ["TopMetal1", 1568.7, 249.15], ["TopMetal1", 1568.7, 339.87], ["TopMetal1", 1568.7, 430.59],
    ["TopMetal1", 1644.3, 67.71], ["TopMetal1", 1644.3, 158.43], ["TopMetal1", 1644.3, 249.15],
    ["TopMetal1", 1644.3, 339.87], ["TopMetal1", 1644.3, 430.59], ["TopMetal1", 1719.9, 67.71],
    ["TopMetal1", 1719.9, 158.43], ["TopMetal1", 1719.9, 249.15], ["TopMetal1", 1719.9, 339.87],
    ["TopMetal1", 1719.9, 430.59], ["TopMetal1", 1795.5, 67.71], ["TopMetal1", 1795.5, 158.43],
    ["TopMetal1", 1795.5, 249.15], ["TopMetal1", 1795.5, 339.87], ["TopMetal1", 1795.5, 430.59],
    ["TopMetal1", 1871.1, 67.71], ["TopMetal1", 1871.1, 158.43], ["TopMetal1", 1871.1, 249.15],
    ["TopMetal1", 1871.1, 339.87], ["TopMetal1", 1871.1, 430.59], ["TopMetal1", 1946.7, 67.71],
    ["TopMetal1", 1946.7, 158.43], ["TopMetal1", 1946.7, 249.15], ["TopMetal1", 1946.7, 339.87],
    ["TopMetal1", 1946.7, 430.59], ["TopMetal1", 2022.3, 67.71], ["TopMetal1", 2022.3, 158.43],
    ["TopMetal1", 2022.3, 249.15], ["TopMetal1", 2022.3, 339.87], ["TopMetal1", 2022.3, 430.59],
    ["TopMetal1", 2097.9, 67.71], ["TopMetal1", 2097.9, 158.43], ["TopMetal1", 2097.9, 249.15],
    ["TopMetal1", 2097.9, 339.87], ["TopMetal1", 2097.9, 430.59], ["TopMetal1", 2173.5, 67.71],
    ["TopMetal1", 2173.5, 158.43], ["TopMetal1", 2173.5, 249.15], ["TopMetal1", 2173.5, 339.87],
    ["TopMetal1", 2173.5, 430.59]
]
sources.VSS = [
    ["TopMetal1", 18.9, 79.71], ["TopMetal1", 18.9, 170.43], ["TopMetal1", 18.9, 261.15],
    ["TopMetal1", 18.9, 351.87], ["TopMetal1", 18.9, 442.59], ["TopMetal1", 94.5, 79.71],
    ["TopMetal1", 94.5, 170.43], ["TopMetal1", 94.5, 261.15], ["TopMetal1", 94.5, 351.87],
    ["TopMetal1", 94.5, 442.59], ["TopMetal1", 170.1, 79.71], ["TopMetal1", 170.1, 170.43],
    ["TopMetal1", 170.1, 261.15], ["TopMetal1", 170.1, 351.87], ["TopMetal1", 170.1, 442.59],
    ["TopMetal1", 245.7, 79.71], ["TopMetal1", 245.7, 170.43], ["TopMetal1", 245.7, 261.15],
    ["TopMetal1", 245.7, 351.87], ["TopMetal1", 245.7, 442.59], ["TopMetal1", 321.3, 79.71],
    ["TopMetal1", 321.3, 170.43], ["TopMetal1", 321.3, 261.15], ["TopMetal1", 321.3, 351.87],
    ["TopMetal1", 321.3, 442.59], ["TopMetal1", 396.9, 79.71], ["TopMetal1", 396.9, 170.43],
    ["TopMetal1", 396.9, 261.15], ["TopMetal1", 396.9, 351.87], ["TopMetal1", 396.9, 442.59],
    ["TopMetal1", 472.5, 79.71], ["TopMetal1", 472.5, 170.43], ["TopMetal1", 472.5, 261.15],
    ["TopMetal1", 472.5, 351.87], ["TopMetal1", 472.5, 442.59], ["TopMetal1", 548.1, 79.71],
    ["TopMetal1", 548.1, 170.43], ["TopMetal1", 548.1, 261.15], ["TopMetal1", 548.1, 351.87],
    ["TopMetal1", 548.1, 442.59], ["TopMetal1", 623.7, 79.71], ["TopMetal1", 623.7, 170.43],
    ["TopMetal1", 623.7, 261.15], ["TopMetal1", 623.7, 351.87], ["TopMetal1", 623.7, 442.59],
    ["TopMetal1", 699.3, 79.71], ["TopMetal1", 699.3, 170.43], ["TopMetal1", 699.3, 261.15],
    ["TopMetal1", 699.3, 351.87], ["TopMetal1", 699.3, 442.59], ["TopMetal1", 774.9, 79.71],
    ["TopMetal1", 774.9, 170.43], ["TopMetal1", 774.9, 261.15], ["TopMetal1", 774.9, 351.87],
    ["TopMetal1", 774.9, 442.59], ["TopMetal1", 850.5, 79.71], ["TopMetal1", 850.5, 170.43],
    ["TopMetal1", 850.5, 261.15], ["TopMetal1", 850.5, 351.87], ["TopMetal1", 850.5, 442.59],
    ["TopMetal1", 926.1, 79.71], ["TopMetal1", 926.1, 170.43], ["TopMetal1", 926.1, 261.15],
    ["TopMetal1", 926.1, 351.87], ["TopMetal1", 926.1, 442.59], ["TopMetal1", 1001.7, 79.71],
    ["TopMetal1", 1001.7, 170.43], ["TopMetal1", 1001.7, 261.15], ["TopMetal1", 1001.7, 351.87],
    ["TopMetal1", 1001.7, 442.59], ["TopMetal1", 1077.3, 79.71], ["TopMetal1", 1077.3, 170.43],
    ["TopMetal1", 1077.3, 261.15], ["TopMetal1", 1077.3, 351.87], ["TopMetal1", 1077.3, 442.59],
    ["TopMetal1", 1152.9, 79.71], ["TopMetal1", 1152.9, 170.43], ["TopMetal1", 1152.9, 261.15],
    ["TopMetal1", 1152.9, 351.87], ["TopMetal1", 1152.9, 442.59], ["TopMetal1", 1228.5, 79.71],
    ["TopMetal1", 1228.5, 170.43], ["TopMetal1", 1228.5, 261.15], ["TopMetal1", 1228.5, 351.87],
    ["TopMetal1", 1228.5, 442.59], ["TopMetal1", 1304.1, 79.71], ["TopMetal1", 1304.1, 170.43],
    ["TopMetal1", 1304.1, 261.15], ["TopMetal1", 1304.1, 351.87], ["TopMetal1", 1304.1, 442.59],
    ["TopMetal1", 1379.7, 79.71], ["TopMetal1", 1379.7, 170.43], ["TopMetal1", 1379.7, 261.15],
    ["TopMetal1", 1379.7, 351.87], ["TopMetal1", 1379.7, 442.59], ["TopMetal1", 1455.3, 79.71],
    ["TopMetal1", 1455.3, 170.43], ["TopMetal1", 1455.3, 261.15], ["TopMetal1", 1455.3, 351.87],
    ["TopMetal1", 1455.3, 442.59], ["TopMetal1", 1530.9, 79.71], ["TopMetal1", 1530.9, 170.43],
    ["TopMetal1", 1530.9, 261.15], ["TopMetal1", 1530.9, 351.87], ["TopMetal1", 1530.9, 442.59],
    ["TopMetal1", 1606.5, 79.71], ["TopMetal1", 1606.5, 170.43], ["TopMetal1", 1606.5, 261.15],
    ["TopMetal1", 1606.5, 351.87], ["TopMetal1", 1606.5, 442.59], ["TopMetal1", 1682.1, 79.71],
    ["TopMetal1", 1682.1, 170.43], ["TopMetal1", 1682.1, 261.15], ["TopMetal1", 1682.1, 351.87],
    ["TopMetal1", 1682.1, 442.59], ["TopMetal1", 1757.7, 79.71], ["TopMetal1", 1757.7, 170.43],
    ["TopMetal1", 1757.7, 261.15], ["TopMetal1", 1757.7, 351.87], ["TopMetal1", 1757.7, 442.59],
    ["TopMetal1", 1833.3, 79.71], ["TopMetal1", 1833.3, 170.43], ["TopMetal1", 1833.3, 261.15],
    ["TopMetal1", 1833.3, 351.87], ["TopMetal1", 1833.3, 442.59], ["TopMetal1", 1908.9, 79.71],
    ["TopMetal1", 1908.9, 170.43], ["TopMetal1", 1908.9, 261.15], ["TopMetal1", 1908.9, 351.87],
    ["TopMetal1", 1908.9, 442.59], ["TopMetal1", 1984.5, 79.71], ["TopMetal1", 1984.5, 170.43],
    ["TopMetal1", 1984.5, 261.15], ["TopMetal1", 1984.5, 351.87], ["TopMetal1", 1984.5, 442.59],
    ["TopMetal1", 2060.1, 79.71], ["TopMetal1", 2060.1, 170.43], ["TopMetal1", 2060.1, 261.15],
    ["TopMetal1", 2060.1, 351.87], ["TopMetal1", 2060.1, 442.59], ["TopMetal1", 2135.7, 79.71],
    ["TopMetal1", 2135.7, 170.43], ["TopMetal1", 2135.7, 261.15], ["TopMetal1", 2135.7, 351.87],
    ["TopMetal1", 2135.7, 442.59]
]

[files]
synth = "$build/plh_lane/synth/plh_lane.v"
def = "$build/plh_lane/final.def"
gds = "$build/plh_lane/final.gds"
