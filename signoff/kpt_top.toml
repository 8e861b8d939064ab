include = "signoff/kpt_top.limits.toml"
design = "designs/kpt_top.json"

[files]
synth = "build/kpt_top/synth.v"
def = "build/kpt_top/final.def"
gds = "build/kpt_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpt_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kpt_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[macro]]
name = "kpt_part"
lef = "build/kpt_part/kpt_part.lef"
gds = "build/kpt_part/final.gds"
lib = { slow = "build/kpt_part/kpt_part_slow.lib", typical = "build/kpt_part/kpt_part_typ.lib", fast = "build/kpt_part/kpt_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"

# ports that the locked budgets leave out: scan pins in the functional modes,
# functional pins in shift, and the drivers of clocks and resets
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func", "bist"]
reason = "the port resets assert asynchronously and are released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in shift the bypass muxes pass the port resets to every flop, and the tester holds them inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_ctrl_half.cross_req", "u_bridge.u_clk_half.cross_ack"]
reason = "request and acknowledge of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ready_stage[3]", "u_bridge.ctrl_alive"]
reason = "the reset state of each domain, carried into the other through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_ctrl_half.cross_write", "u_bridge.u_ctrl_half.cross_addr", "u_bridge.u_ctrl_half.cross_wdata"]
reason = "the access is held from the request until the acknowledge, and the clk half loads it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_clk_half.cross_rdata"]
reason = "the read data is held from before the acknowledge, and the ctrl_clk half loads it once the synchronized acknowledge is seen"
