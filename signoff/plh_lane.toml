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

# release 1.7 changes release 1.6's layout in the metal and via layers
# alone, and leaves the layers named here as they were
[frozen]
start = "$build/base/build/plh_lane/final.def"
keep = ["base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change of function is made from the spare cells that release 1.6 placed, and only wiring changes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; the RTL ties the scan outputs low"

# the lane is fed where the top's TopMetal2 straps (4.5 um pairs every
# 90.09 um) cross its TopMetal1 supply pins, the same in every lane
[power]
sources.VDD = [
    ["TopMetal1", 56.7, 70.22], ["TopMetal1", 56.7, 160.31], ["TopMetal1", 56.7, 250.4],
    ["TopMetal1", 56.7, 340.49], ["TopMetal1", 56.7, 430.58], ["TopMetal1", 132.3, 70.22],
    ["TopMetal1", 132.3, 160.31], ["TopMetal1", 132.3, 250.4], ["TopMetal1", 132.3, 340.49],
    ["TopMetal1", 132.3, 430.58], ["TopMetal1", 207.9, 70.22], ["TopMetal1", 207.9, 160.31],
    ["TopMetal1", 207.9, 250.4], ["TopMetal1", 207.9, 340.49], ["TopMetal1", 207.9, 430.58],
    ["TopMetal1", 283.5, 70.22], ["TopMetal1", 283.5, 160.31], ["TopMetal1", 283.5, 250.4],
    ["TopMetal1", 283.5, 340.49], ["TopMetal1", 283.5, 430.58], ["TopMetal1", 359.1, 70.22],
    ["TopMetal1", 359.1, 160.31], ["TopMetal1", 359.1, 250.4], ["TopMetal1", 359.1, 340.49],
    ["TopMetal1", 359.1, 430.58], ["TopMetal1", 434.7, 70.22], ["TopMetal1", 434.7, 160.31],
    ["TopMetal1", 434.7, 250.4], ["TopMetal1", 434.7, 340.49], ["TopMetal1", 434.7, 430.58],
    ["TopMetal1", 510.3, 70.22], ["TopMetal1", 510.3, 160.31], ["TopMetal1", 510.3, 250.4],
    ["TopMetal1", 510.3, 340.49], ["TopMetal1", 510.3, 430.58], ["TopMetal1", 585.9, 70.22],
    ["TopMetal1", 585.9, 160.31], ["TopMetal1", 585.9, 250.4], ["TopMetal1", 585.9, 340.49],
    ["TopMetal1", 585.9, 430.58], ["TopMetal1", 661.5, 70.22], ["TopMetal1", 661.5, 160.31],
    ["TopMetal1", 661.5, 250.4], ["TopMetal1", 661.5, 340.49], ["TopMetal1", 661.5, 430.58],
    ["TopMetal1", 737.1, 70.22], ["TopMetal1", 737.1, 160.31], ["TopMetal1", 737.1, 250.4],
    ["TopMetal1", 737.1, 340.49], ["TopMetal1", 737.1, 430.58], ["TopMetal1", 812.7, 70.22],
    ["TopMetal1", 812.7, 160.31], ["TopMetal1", 812.7, 250.4], ["TopMetal1", 812.7, 340.49],
    ["TopMetal1", 812.7, 430.58], ["TopMetal1", 888.3, 70.22], ["TopMetal1", 888.3, 160.31],
    ["TopMetal1", 888.3, 250.4], ["TopMetal1", 888.3, 340.49], ["TopMetal1", 888.3, 430.58],
    ["TopMetal1", 963.9, 70.22], ["TopMetal1", 963.9, 160.31], ["TopMetal1", 963.9, 250.4],
    ["TopMetal1", 963.9, 340.49], ["TopMetal1", 963.9, 430.58], ["TopMetal1", 1039.5, 70.22],
    ["TopMetal1", 1039.5, 160.31], ["TopMetal1", 1039.5, 250.4], ["TopMetal1", 1039.5, 340.49],
    ["TopMetal1", 1039.5, 430.58], ["TopMetal1", 1115.1, 70.22], ["TopMetal1", 1115.1, 160.31],
    ["TopMetal1", 1115.1, 250.4], ["TopMetal1", 1115.1, 340.49], ["TopMetal1", 1115.1, 430.58],
    ["TopMetal1", 1190.7, 70.22], ["TopMetal1", 1190.7, 160.31], ["TopMetal1", 1190.7, 250.4],
    ["TopMetal1", 1190.7, 340.49], ["TopMetal1", 1190.7, 430.58], ["TopMetal1", 1266.3, 70.22],
    ["TopMetal1", 1266.3, 160.31], ["TopMetal1", 1266.3, 250.4], ["TopMetal1", 1266.3, 340.49],
    ["TopMetal1", 1266.3, 430.58], ["TopMetal1", 1341.9, 70.22], ["TopMetal1", 1341.9, 160.31],
    ["TopMetal1", 1341.9, 250.4], ["TopMetal1", 1341.9, 340.49], ["TopMetal1", 1341.9, 430.58],
    ["TopMetal1", 1417.5, 70.22], ["TopMetal1", 1417.5, 160.31], ["TopMetal1", 1417.5, 250.4],
    ["TopMetal1", 1417.5, 340.49], ["TopMetal1", 1417.5, 430.58], ["TopMetal1", 1493.1, 70.22],
    ["TopMetal1", 1493.1, 160.31], ["TopMetal1", 1493.1, 250.4], ["TopMetal1", 1493.1, 340.49],
    ["TopMetal1", 1493.1, 430.58], ["TopMetal1", 1568.7, 70.22], ["TopMetal1", 1568.7, 160.31],
    ["TopMetal1", 1568.7, 250.4], ["TopMetal1", 1568.7, 340.49], ["TopMetal1", 1568.7, 430.58],
    ["TopMetal1", 1644.3, 70.22], ["TopMetal1", 1644.3, 160.31], ["TopMetal1", 1644.3, 250.4],
    ["TopMetal1", 1644.3, 340.49], ["TopMetal1", 1644.3, 430.58], ["TopMetal1", 1719.9, 70.22],
    ["TopMetal1", 1719.9, 160.31], ["TopMetal1", 1719.9, 250.4], ["TopMetal1", 1719.9, 340.49],
    ["TopMetal1", 1719.9, 430.58], ["TopMetal1", 1795.5, 70.22], ["TopMetal1", 1795.5, 160.31],
    ["TopMetal1", 1795.5, 250.4], ["TopMetal1", 1795.5, 340.49], ["TopMetal1", 1795.5, 430.58],
    ["TopMetal1", 1871.1, 70.22], ["TopMetal1", 1871.1, 160.31], ["TopMetal1", 1871.1, 250.4],
    ["TopMetal1", 1871.1, 340.49], ["TopMetal1", 1871.1, 430.58], ["TopMetal1", 1946.7, 70.22],
    ["TopMetal1", 1946.7, 160.31], ["TopMetal1", 1946.7, 250.4], ["TopMetal1", 1946.7, 340.49],
    ["TopMetal1", 1946.7, 430.58], ["TopMetal1", 2022.3, 70.22], ["TopMetal1", 2022.3, 160.31],
    ["TopMetal1", 2022.3, 250.4], ["TopMetal1", 2022.3, 340.49], ["TopMetal1", 2022.3, 430.58],
    ["TopMetal1", 2097.9, 70.22], ["TopMetal1", 2097.9, 160.31], ["TopMetal1", 2097.9, 250.4],
    ["TopMetal1", 2097.9, 340.49], ["TopMetal1", 2097.9, 430.58], ["TopMetal1", 2173.5, 70.22],
    ["TopMetal1", 2173.5, 160.31], ["TopMetal1", 2173.5, 250.4], ["TopMetal1", 2173.5, 340.49],
    ["TopMetal1", 2173.5, 430.58]
]
sources.VSS = [
    ["TopMetal1", 18.9, 79.72], ["TopMetal1", 18.9, 169.81], ["TopMetal1", 18.9, 259.9],
    ["TopMetal1", 18.9, 349.99], ["TopMetal1", 18.9, 440.08], ["TopMetal1", 94.5, 79.72],
    ["TopMetal1", 94.5, 169.81], ["TopMetal1", 94.5, 259.9], ["TopMetal1", 94.5, 349.99],
    ["TopMetal1", 94.5, 440.08], ["TopMetal1", 170.1, 79.72], ["TopMetal1", 170.1, 169.81],
    ["TopMetal1", 170.1, 259.9], ["TopMetal1", 170.1, 349.99], ["TopMetal1", 170.1, 440.08],
    ["TopMetal1", 245.7, 79.72], ["TopMetal1", 245.7, 169.81], ["TopMetal1", 245.7, 259.9],
    ["TopMetal1", 245.7, 349.99], ["TopMetal1", 245.7, 440.08], ["TopMetal1", 321.3, 79.72],
    ["TopMetal1", 321.3, 169.81], ["TopMetal1", 321.3, 259.9], ["TopMetal1", 321.3, 349.99],
    ["TopMetal1", 321.3, 440.08], ["TopMetal1", 396.9, 79.72], ["TopMetal1", 396.9, 169.81],
    ["TopMetal1", 396.9, 259.9], ["TopMetal1", 396.9, 349.99], ["TopMetal1", 396.9, 440.08],
    ["TopMetal1", 472.5, 79.72], ["TopMetal1", 472.5, 169.81], ["TopMetal1", 472.5, 259.9],
    ["TopMetal1", 472.5, 349.99], ["TopMetal1", 472.5, 440.08], ["TopMetal1", 548.1, 79.72],
    ["TopMetal1", 548.1, 169.81], ["TopMetal1", 548.1, 259.9], ["TopMetal1", 548.1, 349.99],
    ["TopMetal1", 548.1, 440.08], ["TopMetal1", 623.7, 79.72], ["TopMetal1", 623.7, 169.81],
    ["TopMetal1", 623.7, 259.9], ["TopMetal1", 623.7, 349.99], ["TopMetal1", 623.7, 440.08],
    ["TopMetal1", 699.3, 79.72], ["TopMetal1", 699.3, 169.81], ["TopMetal1", 699.3, 259.9],
    ["TopMetal1", 699.3, 349.99], ["TopMetal1", 699.3, 440.08], ["TopMetal1", 774.9, 79.72],
    ["TopMetal1", 774.9, 169.81], ["TopMetal1", 774.9, 259.9], ["TopMetal1", 774.9, 349.99],
    ["TopMetal1", 774.9, 440.08], ["TopMetal1", 850.5, 79.72], ["TopMetal1", 850.5, 169.81],
    ["TopMetal1", 850.5, 259.9], ["TopMetal1", 850.5, 349.99], ["TopMetal1", 850.5, 440.08],
    ["TopMetal1", 926.1, 79.72], ["TopMetal1", 926.1, 169.81], ["TopMetal1", 926.1, 259.9],
    ["TopMetal1", 926.1, 349.99], ["TopMetal1", 926.1, 440.08], ["TopMetal1", 1001.7, 79.72],
    ["TopMetal1", 1001.7, 169.81], ["TopMetal1", 1001.7, 259.9], ["TopMetal1", 1001.7, 349.99],
    ["TopMetal1", 1001.7, 440.08], ["TopMetal1", 1077.3, 79.72], ["TopMetal1", 1077.3, 169.81],
    ["TopMetal1", 1077.3, 259.9], ["TopMetal1", 1077.3, 349.99], ["TopMetal1", 1077.3, 440.08],
    ["TopMetal1", 1152.9, 79.72], ["TopMetal1", 1152.9, 169.81], ["TopMetal1", 1152.9, 259.9],
    ["TopMetal1", 1152.9, 349.99], ["TopMetal1", 1152.9, 440.08], ["TopMetal1", 1228.5, 79.72],
    ["TopMetal1", 1228.5, 169.81], ["TopMetal1", 1228.5, 259.9], ["TopMetal1", 1228.5, 349.99],
    ["TopMetal1", 1228.5, 440.08], ["TopMetal1", 1304.1, 79.72], ["TopMetal1", 1304.1, 169.81],
    ["TopMetal1", 1304.1, 259.9], ["TopMetal1", 1304.1, 349.99], ["TopMetal1", 1304.1, 440.08],
    ["TopMetal1", 1379.7, 79.72], ["TopMetal1", 1379.7, 169.81], ["TopMetal1", 1379.7, 259.9],
    ["TopMetal1", 1379.7, 349.99], ["TopMetal1", 1379.7, 440.08], ["TopMetal1", 1455.3, 79.72],
    ["TopMetal1", 1455.3, 169.81], ["TopMetal1", 1455.3, 259.9], ["TopMetal1", 1455.3, 349.99],
    ["TopMetal1", 1455.3, 440.08], ["TopMetal1", 1530.9, 79.72], ["TopMetal1", 1530.9, 169.81],
    ["TopMetal1", 1530.9, 259.9], ["TopMetal1", 1530.9, 349.99], ["TopMetal1", 1530.9, 440.08],
    ["TopMetal1", 1606.5, 79.72], ["TopMetal1", 1606.5, 169.81], ["TopMetal1", 1606.5, 259.9],
    ["TopMetal1", 1606.5, 349.99], ["TopMetal1", 1606.5, 440.08], ["TopMetal1", 1682.1, 79.72],
    ["TopMetal1", 1682.1, 169.81], ["TopMetal1", 1682.1, 259.9], ["TopMetal1", 1682.1, 349.99],
    ["TopMetal1", 1682.1, 440.08], ["TopMetal1", 1757.7, 79.72], ["TopMetal1", 1757.7, 169.81],
    ["TopMetal1", 1757.7, 259.9], ["TopMetal1", 1757.7, 349.99], ["TopMetal1", 1757.7, 440.08],
    ["TopMetal1", 1833.3, 79.72], ["TopMetal1", 1833.3, 169.81], ["TopMetal1", 1833.3, 259.9],
    ["TopMetal1", 1833.3, 349.99], ["TopMetal1", 1833.3, 440.08], ["TopMetal1", 1908.9, 79.72],
    ["TopMetal1", 1908.9, 169.81], ["TopMetal1", 1908.9, 259.9], ["TopMetal1", 1908.9, 349.99],
    ["TopMetal1", 1908.9, 440.08], ["TopMetal1", 1984.5, 79.72], ["TopMetal1", 1984.5, 169.81],
    ["TopMetal1", 1984.5, 259.9], ["TopMetal1", 1984.5, 349.99], ["TopMetal1", 1984.5, 440.08],
    ["TopMetal1", 2060.1, 79.72], ["TopMetal1", 2060.1, 169.81], ["TopMetal1", 2060.1, 259.9],
    ["TopMetal1", 2060.1, 349.99], ["TopMetal1", 2060.1, 440.08], ["TopMetal1", 2135.7, 79.72],
    ["TopMetal1", 2135.7, 169.81], ["TopMetal1", 2135.7, 259.9], ["TopMetal1", 2135.7, 349.99],
    ["TopMetal1", 2135.7, 440.08]
]

[files]
synth = "$build/plh_lane/synth/plh_lane.v"
def = "$build/plh_lane/final.def"
gds = "$build/plh_lane/final.gds"
