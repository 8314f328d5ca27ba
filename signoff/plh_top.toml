include = "signoff/plh_top.limits.toml"
design = "design.json"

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

[files]
synth = "$build/plh_top/synth/plh_top.v"
def = "$build/plh_top/final.def"
gds = "$build/plh_top/final.gds"
