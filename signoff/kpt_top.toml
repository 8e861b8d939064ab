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
lef = "build/kpt_part/views/kpt_part.lef"
gds = "build/kpt_part/final.gds"
lib = { slow = "build/kpt_part/views/kpt_part_slow.lib", typical = "build/kpt_part/views/kpt_part_typ.lib", fast = "build/kpt_part/views/kpt_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"
