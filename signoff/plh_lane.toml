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

[files]
synth = "$build/plh_lane/synth/plh_lane.v"
def = "$build/plh_lane/final.def"
gds = "$build/plh_lane/final.gds"
