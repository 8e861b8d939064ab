rtl/kpt_pkg.sv
rtl/kpt_clock_gate.sv
rtl/kpt_mul.sv
rtl/kpt_recip.sv
rtl/kpt_detector.sv
rtl/kpt_lane_core.sv
tb/lane/kpt_lane_tb_sram.sv
tb/lane/kpt_lane_core_tb.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
