include = "signoff/kpt_part.limits.toml"
design = "designs/kpt_part.json"

[files]
synth = "build/kpt_part/synth.v"
def = "build/kpt_part/final.def"
gds = "build/kpt_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpt_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpt_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kpt_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"

[[allow]]
what = "latch"
names = ["g_lane*.u_lane.u_core.first_noise", "g_lane*.u_lane.u_core.gain_b", "g_lane*.u_lane.u_core.gain_s", "g_lane*.u_lane.u_core.gain_a"]
reason = "R as read and the three gains are loaded once from a flop (the state memory's read data register, the product registers) and kept, in latches opened a cycle ahead of their data (lane chapter, section Controls)"

# partition budgets, derived in the constraints notes
[[timing.port]]
name = "sample_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
