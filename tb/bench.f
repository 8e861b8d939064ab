tb/kpt_tb_pkg.sv
tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v
rtl/kpt_pkg.sv
rtl/kpt_bist_ctrl.sv
rtl/kpt_bist_engine.sv
rtl/kpt_cfg_master.sv
rtl/kpt_clock_gate.sv
rtl/kpt_clock_mux.sv
rtl/kpt_detector.sv
rtl/kpt_event_buffer.sv
rtl/kpt_histogram.sv
rtl/kpt_incrementer.sv
rtl/kpt_lane.sv
rtl/kpt_lane_core.sv
rtl/kpt_batch_sorter.sv
rtl/kpt_part_bist.sv
rtl/kpt_merge.sv
rtl/kpt_mul.sv
rtl/kpt_part.sv
rtl/kpt_part_cfg.sv
rtl/kpt_raw_stage.sv
rtl/kpt_recip.sv
rtl/kpt_record_port.sv
rtl/kpt_reg_bridge.sv
rtl/kpt_reg_bridge_clk.sv
rtl/kpt_reg_bridge_ctrl.sv
rtl/kpt_reset_mux.sv
rtl/kpt_reset_sync.sv
rtl/kpt_sequencer.sv
rtl/kpt_sram.sv
rtl/kpt_summed_spectrum.sv
rtl/kpt_sync.sv
rtl/kpt_time_base.sv
rtl/kpt_top.sv
rtl/kpt_top_regs.sv
tb/kpt_tb.sv
tb/kpt_tb_count_preset.sv
