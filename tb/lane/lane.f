rtl/kpt_mul.sv
rtl/kpt_recip.sv
rtl/kpt_detector.sv
rtl/kpt_lane_core.sv
tb/lane/kpt_lane_tb_sram.sv
tb/lane/kpt_lane_core_tb.sv
