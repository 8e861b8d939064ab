-DFUNCTIONAL
rtl/kpt_pkg.sv
rtl/kpt_part.sv
rtl/kpt_part_cfg.sv
rtl/kpt_sequencer.sv
rtl/kpt_lane.sv
rtl/kpt_histogram.sv
rtl/kpt_batch_sorter.sv
rtl/kpt_part_bist.sv
rtl/kpt_merge.sv
rtl/kpt_record_port.sv
rtl/kpt_sram.sv
rtl/kpt_bist_engine.sv
rtl/kpt_clock_gate.sv
rtl/kpt_reset_mux.sv
rtl/kpt_lane_core.sv
rtl/kpt_mul.sv
rtl/kpt_recip.sv
rtl/kpt_detector.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tb/part/kpt_sram_tb.sv
tb/part/kpt_merge_tb.sv
tb/part/kpt_part_tb.sv
tb/part/kpt_drain_tb.sv
