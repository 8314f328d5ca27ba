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

# the lane is fed where the top's TopMetal2 straps (10 um every 100 um)
# cross its TopMetal1 supply pins, here at lane 0's place
[power]
sources.VDD = [
    ["TopMetal1", 56.7, 26.98], ["TopMetal1", 56.7, 126.98], ["TopMetal1", 56.7, 226.98],
    ["TopMetal1", 56.7, 326.98], ["TopMetal1", 56.7, 426.98], ["TopMetal1", 132.3, 26.98],
    ["TopMetal1", 132.3, 126.98], ["TopMetal1", 132.3, 226.98], ["TopMetal1", 132.3, 326.98],
    ["TopMetal1", 132.3, 426.98], ["TopMetal1", 207.9, 26.98], ["TopMetal1", 207.9, 126.98],
    ["TopMetal1", 207.9, 226.98], ["TopMetal1", 207.9, 326.98], ["TopMetal1", 207.9, 426.98],
    ["TopMetal1", 283.5, 26.98], ["TopMetal1", 283.5, 126.98], ["TopMetal1", 283.5, 226.98],
    ["TopMetal1", 283.5, 326.98], ["TopMetal1", 283.5, 426.98], ["TopMetal1", 359.1, 26.98],
    ["TopMetal1", 359.1, 126.98], ["TopMetal1", 359.1, 226.98], ["TopMetal1", 359.1, 326.98],
    ["TopMetal1", 359.1, 426.98], ["TopMetal1", 434.7, 26.98], ["TopMetal1", 434.7, 126.98],
    ["TopMetal1", 434.7, 226.98], ["TopMetal1", 434.7, 326.98], ["TopMetal1", 434.7, 426.98],
    ["TopMetal1", 510.3, 26.98], ["TopMetal1", 510.3, 126.98], ["TopMetal1", 510.3, 226.98],
    ["TopMetal1", 510.3, 326.98], ["TopMetal1", 510.3, 426.98], ["TopMetal1", 585.9, 26.98],
    ["TopMetal1", 585.9, 126.98], ["TopMetal1", 585.9, 226.98], ["TopMetal1", 585.9, 326.98],
    ["TopMetal1", 585.9, 426.98], ["TopMetal1", 661.5, 26.98], ["TopMetal1", 661.5, 126.98],
    ["TopMetal1", 661.5, 226.98], ["TopMetal1", 661.5, 326.98], ["TopMetal1", 661.5, 426.98],
    ["TopMetal1", 737.1, 26.98], ["TopMetal1", 737.1, 126.98], ["TopMetal1", 737.1, 226.98],
    ["TopMetal1", 737.1, 326.98], ["TopMetal1", 737.1, 426.98], ["TopMetal1", 812.7, 26.98],
    ["TopMetal1", 812.7, 126.98], ["TopMetal1", 812.7, 226.98], ["TopMetal1", 812.7, 326.98],
    ["TopMetal1", 812.7, 426.98], ["TopMetal1", 888.3, 26.98], ["TopMetal1", 888.3, 126.98],
    ["TopMetal1", 888.3, 226.98], ["TopMetal1", 888.3, 326.98], ["TopMetal1", 888.3, 426.98],
    ["TopMetal1", 963.9, 26.98], ["TopMetal1", 963.9, 126.98], ["TopMetal1", 963.9, 226.98],
    ["TopMetal1", 963.9, 326.98], ["TopMetal1", 963.9, 426.98], ["TopMetal1", 1039.5, 26.98],
    ["TopMetal1", 1039.5, 126.98], ["TopMetal1", 1039.5, 226.98], ["TopMetal1", 1039.5, 326.98],
    ["TopMetal1", 1039.5, 426.98], ["TopMetal1", 1115.1, 26.98], ["TopMetal1", 1115.1, 126.98],
    ["TopMetal1", 1115.1, 226.98], ["TopMetal1", 1115.1, 326.98], ["TopMetal1", 1115.1, 426.98],
    ["TopMetal1", 1190.7, 26.98], ["TopMetal1", 1190.7, 126.98], ["TopMetal1", 1190.7, 226.98],
    ["TopMetal1", 1190.7, 326.98], ["TopMetal1", 1190.7, 426.98], ["TopMetal1", 1266.3, 26.98],
    ["TopMetal1", 1266.3, 126.98], ["TopMetal1", 1266.3, 226.98], ["TopMetal1", 1266.3, 326.98],
    ["TopMetal1", 1266.3, 426.98], ["TopMetal1", 1341.9, 26.98], ["TopMetal1", 1341.9, 126.98],
    ["TopMetal1", 1341.9, 226.98], ["TopMetal1", 1341.9, 326.98], ["TopMetal1", 1341.9, 426.98],
    ["TopMetal1", 1417.5, 26.98], ["TopMetal1", 1417.5, 126.98], ["TopMetal1", 1417.5, 226.98],
    ["TopMetal1", 1417.5, 326.98], ["TopMetal1", 1417.5, 426.98], ["TopMetal1", 1493.1, 26.98],
    ["TopMetal1", 1493.1, 126.98], ["TopMetal1", 1493.1, 226.98], ["TopMetal1", 1493.1, 326.98],
    ["TopMetal1", 1493.1, 426.98], ["TopMetal1", 1568.7, 26.98], ["TopMetal1", 1568.7, 126.98],
    ["TopMetal1", 1568.7, 226.98], ["TopMetal1", 1568.7, 326.98], ["TopMetal1", 1568.7, 426.98],
    ["TopMetal1", 1644.3, 26.98], ["TopMetal1", 1644.3, 126.98], ["TopMetal1", 1644.3, 226.98],
    ["TopMetal1", 1644.3, 326.98], ["TopMetal1", 1644.3, 426.98], ["TopMetal1", 1719.9, 26.98],
    ["TopMetal1", 1719.9, 126.98], ["TopMetal1", 1719.9, 226.98], ["TopMetal1", 1719.9, 326.98],
    ["TopMetal1", 1719.9, 426.98], ["TopMetal1", 1795.5, 26.98], ["TopMetal1", 1795.5, 126.98],
    ["TopMetal1", 1795.5, 226.98], ["TopMetal1", 1795.5, 326.98], ["TopMetal1", 1795.5, 426.98],
    ["TopMetal1", 1871.1, 26.98], ["TopMetal1", 1871.1, 126.98], ["TopMetal1", 1871.1, 226.98],
    ["TopMetal1", 1871.1, 326.98], ["TopMetal1", 1871.1, 426.98], ["TopMetal1", 1946.7, 26.98],
    ["TopMetal1", 1946.7, 126.98], ["TopMetal1", 1946.7, 226.98], ["TopMetal1", 1946.7, 326.98],
    ["TopMetal1", 1946.7, 426.98], ["TopMetal1", 2022.3, 26.98], ["TopMetal1", 2022.3, 126.98],
    ["TopMetal1", 2022.3, 226.98], ["TopMetal1", 2022.3, 326.98], ["TopMetal1", 2022.3, 426.98],
    ["TopMetal1", 2097.9, 26.98], ["TopMetal1", 2097.9, 126.98], ["TopMetal1", 2097.9, 226.98],
    ["TopMetal1", 2097.9, 326.98], ["TopMetal1", 2097.9, 426.98], ["TopMetal1", 2173.5, 26.98],
    ["TopMetal1", 2173.5, 126.98], ["TopMetal1", 2173.5, 226.98], ["TopMetal1", 2173.5, 326.98],
    ["TopMetal1", 2173.5, 426.98]
]
sources.VSS = [
    ["TopMetal1", 18.9, 96.98], ["TopMetal1", 18.9, 196.98], ["TopMetal1", 18.9, 296.98],
    ["TopMetal1", 18.9, 396.98], ["TopMetal1", 18.9, 496.98], ["TopMetal1", 94.5, 96.98],
    ["TopMetal1", 94.5, 196.98], ["TopMetal1", 94.5, 296.98], ["TopMetal1", 94.5, 396.98],
    ["TopMetal1", 94.5, 496.98], ["TopMetal1", 170.1, 96.98], ["TopMetal1", 170.1, 196.98],
    ["TopMetal1", 170.1, 296.98], ["TopMetal1", 170.1, 396.98], ["TopMetal1", 170.1, 496.98],
    ["TopMetal1", 245.7, 96.98], ["TopMetal1", 245.7, 196.98], ["TopMetal1", 245.7, 296.98],
    ["TopMetal1", 245.7, 396.98], ["TopMetal1", 245.7, 496.98], ["TopMetal1", 321.3, 96.98],
    ["TopMetal1", 321.3, 196.98], ["TopMetal1", 321.3, 296.98], ["TopMetal1", 321.3, 396.98],
    ["TopMetal1", 321.3, 496.98], ["TopMetal1", 396.9, 96.98], ["TopMetal1", 396.9, 196.98],
    ["TopMetal1", 396.9, 296.98], ["TopMetal1", 396.9, 396.98], ["TopMetal1", 396.9, 496.98],
    ["TopMetal1", 472.5, 96.98], ["TopMetal1", 472.5, 196.98], ["TopMetal1", 472.5, 296.98],
    ["TopMetal1", 472.5, 396.98], ["TopMetal1", 472.5, 496.98], ["TopMetal1", 548.1, 96.98],
    ["TopMetal1", 548.1, 196.98], ["TopMetal1", 548.1, 296.98], ["TopMetal1", 548.1, 396.98],
    ["TopMetal1", 548.1, 496.98], ["TopMetal1", 623.7, 96.98], ["TopMetal1", 623.7, 196.98],
    ["TopMetal1", 623.7, 296.98], ["TopMetal1", 623.7, 396.98], ["TopMetal1", 623.7, 496.98],
    ["TopMetal1", 699.3, 96.98], ["TopMetal1", 699.3, 196.98], ["TopMetal1", 699.3, 296.98],
    ["TopMetal1", 699.3, 396.98], ["TopMetal1", 699.3, 496.98], ["TopMetal1", 774.9, 96.98],
    ["TopMetal1", 774.9, 196.98], ["TopMetal1", 774.9, 296.98], ["TopMetal1", 774.9, 396.98],
    ["TopMetal1", 774.9, 496.98], ["TopMetal1", 850.5, 96.98], ["TopMetal1", 850.5, 196.98],
    ["TopMetal1", 850.5, 296.98], ["TopMetal1", 850.5, 396.98], ["TopMetal1", 850.5, 496.98],
    ["TopMetal1", 926.1, 96.98], ["TopMetal1", 926.1, 196.98], ["TopMetal1", 926.1, 296.98],
    ["TopMetal1", 926.1, 396.98], ["TopMetal1", 926.1, 496.98], ["TopMetal1", 1001.7, 96.98],
    ["TopMetal1", 1001.7, 196.98], ["TopMetal1", 1001.7, 296.98], ["TopMetal1", 1001.7, 396.98],
    ["TopMetal1", 1001.7, 496.98], ["TopMetal1", 1077.3, 96.98], ["TopMetal1", 1077.3, 196.98],
    ["TopMetal1", 1077.3, 296.98], ["TopMetal1", 1077.3, 396.98], ["TopMetal1", 1077.3, 496.98],
    ["TopMetal1", 1152.9, 96.98], ["TopMetal1", 1152.9, 196.98], ["TopMetal1", 1152.9, 296.98],
    ["TopMetal1", 1152.9, 396.98], ["TopMetal1", 1152.9, 496.98], ["TopMetal1", 1228.5, 96.98],
    ["TopMetal1", 1228.5, 196.98], ["TopMetal1", 1228.5, 296.98], ["TopMetal1", 1228.5, 396.98],
    ["TopMetal1", 1228.5, 496.98], ["TopMetal1", 1304.1, 96.98], ["TopMetal1", 1304.1, 196.98],
    ["TopMetal1", 1304.1, 296.98], ["TopMetal1", 1304.1, 396.98], ["TopMetal1", 1304.1, 496.98],
    ["TopMetal1", 1379.7, 96.98], ["TopMetal1", 1379.7, 196.98], ["TopMetal1", 1379.7, 296.98],
    ["TopMetal1", 1379.7, 396.98], ["TopMetal1", 1379.7, 496.98], ["TopMetal1", 1455.3, 96.98],
    ["TopMetal1", 1455.3, 196.98], ["TopMetal1", 1455.3, 296.98], ["TopMetal1", 1455.3, 396.98],
    ["TopMetal1", 1455.3, 496.98], ["TopMetal1", 1530.9, 96.98], ["TopMetal1", 1530.9, 196.98],
    ["TopMetal1", 1530.9, 296.98], ["TopMetal1", 1530.9, 396.98], ["TopMetal1", 1530.9, 496.98],
    ["TopMetal1", 1606.5, 96.98], ["TopMetal1", 1606.5, 196.98], ["TopMetal1", 1606.5, 296.98],
    ["TopMetal1", 1606.5, 396.98], ["TopMetal1", 1606.5, 496.98], ["TopMetal1", 1682.1, 96.98],
    ["TopMetal1", 1682.1, 196.98], ["TopMetal1", 1682.1, 296.98], ["TopMetal1", 1682.1, 396.98],
    ["TopMetal1", 1682.1, 496.98], ["TopMetal1", 1757.7, 96.98], ["TopMetal1", 1757.7, 196.98],
    ["TopMetal1", 1757.7, 296.98], ["TopMetal1", 1757.7, 396.98], ["TopMetal1", 1757.7, 496.98],
    ["TopMetal1", 1833.3, 96.98], ["TopMetal1", 1833.3, 196.98], ["TopMetal1", 1833.3, 296.98],
    ["TopMetal1", 1833.3, 396.98], ["TopMetal1", 1833.3, 496.98], ["TopMetal1", 1908.9, 96.98],
    ["TopMetal1", 1908.9, 196.98], ["TopMetal1", 1908.9, 296.98], ["TopMetal1", 1908.9, 396.98],
    ["TopMetal1", 1908.9, 496.98], ["TopMetal1", 1984.5, 96.98], ["TopMetal1", 1984.5, 196.98],
    ["TopMetal1", 1984.5, 296.98], ["TopMetal1", 1984.5, 396.98], ["TopMetal1", 1984.5, 496.98],
    ["TopMetal1", 2060.1, 96.98], ["TopMetal1", 2060.1, 196.98], ["TopMetal1", 2060.1, 296.98],
    ["TopMetal1", 2060.1, 396.98], ["TopMetal1", 2060.1, 496.98], ["TopMetal1", 2135.7, 96.98],
    ["TopMetal1", 2135.7, 196.98], ["TopMetal1", 2135.7, 296.98], ["TopMetal1", 2135.7, 396.98],
    ["TopMetal1", 2135.7, 496.98]
]

[files]
synth = "$build/plh_lane/synth/plh_lane.v"
def = "$build/plh_lane/final.def"
gds = "$build/plh_lane/final.gds"
