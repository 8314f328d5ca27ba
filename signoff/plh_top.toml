include = "signoff/plh_top.limits.toml"
design = "design.json"

# the decks read the four lanes' layouts flat with the top, about eight
# times the lane's area, which runs past their usual time-out
patience = 2

[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/plh_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plh_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "plh_lane"
lef = "$build/plh_lane/views/plh_lane.lef"
gds = "$build/plh_lane/final.gds"
lib = { slow = "$build/plh_lane/views/plh_lane_slow_1p08V_125C.lib", typical = "$build/plh_lane/views/plh_lane_typ_1p20V_25C.lib", fast = "$build/plh_lane/views/plh_lane_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; the RTL ties the scan outputs low"

# the top is fed at the west and east ends of its TopMetal2 straps
[power]
sources.VDD = [
    ["TopMetal2", 5.00, 53.78], ["TopMetal2", 3572.92, 53.78], ["TopMetal2", 5.00, 153.78],
    ["TopMetal2", 3572.92, 153.78], ["TopMetal2", 5.00, 253.78], ["TopMetal2", 3572.92, 253.78],
    ["TopMetal2", 5.00, 353.78], ["TopMetal2", 3572.92, 353.78], ["TopMetal2", 5.00, 453.78],
    ["TopMetal2", 3572.92, 453.78], ["TopMetal2", 5.00, 553.78], ["TopMetal2", 3572.92, 553.78],
    ["TopMetal2", 5.00, 653.78], ["TopMetal2", 3572.92, 653.78], ["TopMetal2", 5.00, 753.78],
    ["TopMetal2", 3572.92, 753.78], ["TopMetal2", 5.00, 853.78], ["TopMetal2", 3572.92, 853.78],
    ["TopMetal2", 5.00, 953.78], ["TopMetal2", 3572.92, 953.78], ["TopMetal2", 5.00, 1053.78],
    ["TopMetal2", 3572.92, 1053.78], ["TopMetal2", 5.00, 1153.78], ["TopMetal2", 3572.92, 1153.78],
    ["TopMetal2", 5.00, 1253.78], ["TopMetal2", 3572.92, 1253.78], ["TopMetal2", 5.00, 1353.78],
    ["TopMetal2", 3572.92, 1353.78], ["TopMetal2", 5.00, 1453.78], ["TopMetal2", 3572.92, 1453.78],
    ["TopMetal2", 5.00, 1553.78], ["TopMetal2", 3572.92, 1553.78], ["TopMetal2", 5.00, 1653.78],
    ["TopMetal2", 3572.92, 1653.78], ["TopMetal2", 5.00, 1753.78], ["TopMetal2", 3572.92, 1753.78],
    ["TopMetal2", 5.00, 1853.78], ["TopMetal2", 3572.92, 1853.78], ["TopMetal2", 5.00, 1953.78],
    ["TopMetal2", 3572.92, 1953.78], ["TopMetal2", 5.00, 2053.78], ["TopMetal2", 3572.92, 2053.78],
    ["TopMetal2", 5.00, 2153.78], ["TopMetal2", 3572.92, 2153.78], ["TopMetal2", 5.00, 2253.78],
    ["TopMetal2", 3572.92, 2253.78], ["TopMetal2", 5.00, 2353.78], ["TopMetal2", 3572.92, 2353.78]
]
sources.VSS = [
    ["TopMetal2", 5.00, 23.78], ["TopMetal2", 3572.92, 23.78], ["TopMetal2", 5.00, 123.78],
    ["TopMetal2", 3572.92, 123.78], ["TopMetal2", 5.00, 223.78], ["TopMetal2", 3572.92, 223.78],
    ["TopMetal2", 5.00, 323.78], ["TopMetal2", 3572.92, 323.78], ["TopMetal2", 5.00, 423.78],
    ["TopMetal2", 3572.92, 423.78], ["TopMetal2", 5.00, 523.78], ["TopMetal2", 3572.92, 523.78],
    ["TopMetal2", 5.00, 623.78], ["TopMetal2", 3572.92, 623.78], ["TopMetal2", 5.00, 723.78],
    ["TopMetal2", 3572.92, 723.78], ["TopMetal2", 5.00, 823.78], ["TopMetal2", 3572.92, 823.78],
    ["TopMetal2", 5.00, 923.78], ["TopMetal2", 3572.92, 923.78], ["TopMetal2", 5.00, 1023.78],
    ["TopMetal2", 3572.92, 1023.78], ["TopMetal2", 5.00, 1123.78], ["TopMetal2", 3572.92, 1123.78],
    ["TopMetal2", 5.00, 1223.78], ["TopMetal2", 3572.92, 1223.78], ["TopMetal2", 5.00, 1323.78],
    ["TopMetal2", 3572.92, 1323.78], ["TopMetal2", 5.00, 1423.78], ["TopMetal2", 3572.92, 1423.78],
    ["TopMetal2", 5.00, 1523.78], ["TopMetal2", 3572.92, 1523.78], ["TopMetal2", 5.00, 1623.78],
    ["TopMetal2", 3572.92, 1623.78], ["TopMetal2", 5.00, 1723.78], ["TopMetal2", 3572.92, 1723.78],
    ["TopMetal2", 5.00, 1823.78], ["TopMetal2", 3572.92, 1823.78], ["TopMetal2", 5.00, 1923.78],
    ["TopMetal2", 3572.92, 1923.78], ["TopMetal2", 5.00, 2023.78], ["TopMetal2", 3572.92, 2023.78],
    ["TopMetal2", 5.00, 2123.78], ["TopMetal2", 3572.92, 2123.78], ["TopMetal2", 5.00, 2223.78],
    ["TopMetal2", 3572.92, 2223.78], ["TopMetal2", 5.00, 2323.78], ["TopMetal2", 3572.92, 2323.78]
]

[files]
synth = "$build/plh_top/synth/plh_top.v"
def = "$build/plh_top/final.def"
gds = "$build/plh_top/final.gds"
