{
  "top": "kpt_top",
  "files": [
    "rtl/kpt_pkg.sv",
    "rtl/kpt_clock_gate.sv",
    "rtl/kpt_reset_mux.sv",
    "rtl/kpt_sram.sv",
    "rtl/kpt_bist_engine.sv",
    "rtl/kpt_merge.sv",
    "rtl/kpt_mul.sv",
    "rtl/kpt_recip.sv",
    "rtl/kpt_detector.sv",
    "rtl/kpt_lane_core.sv",
    "rtl/kpt_histogram.sv",
    "rtl/kpt_batch_sorter.sv",
    "rtl/kpt_part_bist.sv",
    "rtl/kpt_lane.sv",
    "rtl/kpt_sequencer.sv",
    "rtl/kpt_part_cfg.sv",
    "rtl/kpt_part.sv",
    "rtl/kpt_sync.sv",
    "rtl/kpt_reset_sync.sv",
    "rtl/kpt_clock_mux.sv",
    "rtl/kpt_incrementer.sv",
    "rtl/kpt_time_base.sv",
    "rtl/kpt_reg_bridge_ctrl.sv",
    "rtl/kpt_reg_bridge_clk.sv",
    "rtl/kpt_reg_bridge.sv",
    "rtl/kpt_top_regs.sv",
    "rtl/kpt_cfg_master.sv",
    "rtl/kpt_bist_ctrl.sv",
    "rtl/kpt_raw_stage.sv",
    "rtl/kpt_record_port.sv",
    "rtl/kpt_event_buffer.sv",
    "rtl/kpt_summed_spectrum.sv",
    "rtl/kpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ctrl_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kpt_tb",
    "files": [
      "tb/kpt_tb_pkg.sv",
      "tb/kpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault",
      "+test=bist_traffic",
      "+test=resets",
      "+test=timesync",
      "+test=burst",
      "+test=gains",
      "+test=hostwrite",
      "+test=bist_fault +seed=2",
      "+test=resets +seed=2",
      "+test=bist_enable +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kpt_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "kpt_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kpt_top/config.mk",
    "sdc": [
      "constraints/kpt_top.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
