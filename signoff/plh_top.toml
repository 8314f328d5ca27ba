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

# release 1.7 changes release 1.6's layout in the metal and via layers
# alone, and leaves the layers named here as they were
[frozen]
start = "$build/base/build/plh_top/final.def"
keep = ["base_layers"]
layers = ["TopVia2", "TopMetal2"]
reason = "the change of function is made from the spare cells that release 1.6 placed, and only wiring changes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; the RTL ties the scan outputs low"

# the top is fed at the west and east ends of its TopMetal2 straps
[power]
sources.VDD = [
    ["TopMetal2", 5.00, 34.31], ["TopMetal2", 3572.92, 34.31], ["TopMetal2", 5.00, 124.40],
    ["TopMetal2", 3572.92, 124.40], ["TopMetal2", 5.00, 214.49], ["TopMetal2", 3572.92, 214.49],
    ["TopMetal2", 5.00, 304.58], ["TopMetal2", 3572.92, 304.58], ["TopMetal2", 5.00, 394.67],
    ["TopMetal2", 3572.92, 394.67], ["TopMetal2", 5.00, 484.76], ["TopMetal2", 3572.92, 484.76],
    ["TopMetal2", 5.00, 574.85], ["TopMetal2", 3572.92, 574.85], ["TopMetal2", 5.00, 664.94],
    ["TopMetal2", 3572.92, 664.94], ["TopMetal2", 5.00, 755.03], ["TopMetal2", 3572.92, 755.03],
    ["TopMetal2", 5.00, 845.12], ["TopMetal2", 3572.92, 845.12], ["TopMetal2", 5.00, 935.21],
    ["TopMetal2", 3572.92, 935.21], ["TopMetal2", 5.00, 1025.30], ["TopMetal2", 3572.92, 1025.30],
    ["TopMetal2", 5.00, 1115.39], ["TopMetal2", 3572.92, 1115.39], ["TopMetal2", 5.00, 1205.48],
    ["TopMetal2", 3572.92, 1205.48], ["TopMetal2", 5.00, 1295.57], ["TopMetal2", 3572.92, 1295.57],
    ["TopMetal2", 5.00, 1385.66], ["TopMetal2", 3572.92, 1385.66], ["TopMetal2", 5.00, 1475.75],
    ["TopMetal2", 3572.92, 1475.75], ["TopMetal2", 5.00, 1565.84], ["TopMetal2", 3572.92, 1565.84],
    ["TopMetal2", 5.00, 1655.93], ["TopMetal2", 3572.92, 1655.93], ["TopMetal2", 5.00, 1746.02],
    ["TopMetal2", 3572.92, 1746.02], ["TopMetal2", 5.00, 1836.11], ["TopMetal2", 3572.92, 1836.11],
    ["TopMetal2", 5.00, 1926.20], ["TopMetal2", 3572.92, 1926.20], ["TopMetal2", 5.00, 2016.29],
    ["TopMetal2", 3572.92, 2016.29], ["TopMetal2", 5.00, 2106.38], ["TopMetal2", 3572.92, 2106.38],
    ["TopMetal2", 5.00, 2196.47], ["TopMetal2", 3572.92, 2196.47], ["TopMetal2", 5.00, 2286.56],
    ["TopMetal2", 3572.92, 2286.56]
]
sources.VSS = [
    ["TopMetal2", 5.00, 43.81], ["TopMetal2", 3572.92, 43.81], ["TopMetal2", 5.00, 133.90],
    ["TopMetal2", 3572.92, 133.90], ["TopMetal2", 5.00, 223.99], ["TopMetal2", 3572.92, 223.99],
    ["TopMetal2", 5.00, 314.08], ["TopMetal2", 3572.92, 314.08], ["TopMetal2", 5.00, 404.17],
    ["TopMetal2", 3572.92, 404.17], ["TopMetal2", 5.00, 494.26], ["TopMetal2", 3572.92, 494.26],
    ["TopMetal2", 5.00, 584.35], ["TopMetal2", 3572.92, 584.35], ["TopMetal2", 5.00, 674.44],
    ["TopMetal2", 3572.92, 674.44], ["TopMetal2", 5.00, 764.53], ["TopMetal2", 3572.92, 764.53],
    ["TopMetal2", 5.00, 854.62], ["TopMetal2", 3572.92, 854.62], ["TopMetal2", 5.00, 944.71],
    ["TopMetal2", 3572.92, 944.71], ["TopMetal2", 5.00, 1034.80], ["TopMetal2", 3572.92, 1034.80],
    ["TopMetal2", 5.00, 1124.89], ["TopMetal2", 3572.92, 1124.89], ["TopMetal2", 5.00, 1214.98],
    ["TopMetal2", 3572.92, 1214.98], ["TopMetal2", 5.00, 1305.07], ["TopMetal2", 3572.92, 1305.07],
    ["TopMetal2", 5.00, 1395.16], ["TopMetal2", 3572.92, 1395.16], ["TopMetal2", 5.00, 1485.25],
    ["TopMetal2", 3572.92, 1485.25], ["TopMetal2", 5.00, 1575.34], ["TopMetal2", 3572.92, 1575.34],
    ["TopMetal2", 5.00, 1665.43], ["TopMetal2", 3572.92, 1665.43], ["TopMetal2", 5.00, 1755.52],
    ["TopMetal2", 3572.92, 1755.52], ["TopMetal2", 5.00, 1845.61], ["TopMetal2", 3572.92, 1845.61],
    ["TopMetal2", 5.00, 1935.70], ["TopMetal2", 3572.92, 1935.70], ["TopMetal2", 5.00, 2025.79],
    ["TopMetal2", 3572.92, 2025.79], ["TopMetal2", 5.00, 2115.88], ["TopMetal2", 3572.92, 2115.88],
    ["TopMetal2", 5.00, 2205.97], ["TopMetal2", 3572.92, 2205.97], ["TopMetal2", 5.00, 2296.06],
    ["TopMetal2", 3572.92, 2296.06]
]

[files]
synth = "$build/plh_top/synth/plh_top.v"
def = "$build/plh_top/final.def"
gds = "$build/plh_top/final.gds"
