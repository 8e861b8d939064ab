module kpt_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic [17:0] sample0_data,
  input  logic        sample0_valid,
  output logic        sample0_ready,
  input  logic [17:0] sample1_data,
  input  logic        sample1_valid,
  output logic        sample1_ready,
  input  logic [17:0] sample2_data,
  input  logic        sample2_valid,
  output logic        sample2_ready,
  input  logic [17:0] sample3_data,
  input  logic        sample3_valid,
  output logic        sample3_ready,
  input  logic [65:0] raw_in,
  output logic [65:0] raw_out,
  output logic [63:0] event_data,
  output logic        event_valid,
  input  logic        event_ready,
  input  logic        time_sync,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // clocks and resets
  logic       ctrl_clock;
  logic       clk_rst_n;
  logic       ctrl_rst_sync_n;
  logic [3:0] part_reset_stage;
  logic [3:0] part_rst_n;
  logic [3:0] ready_stage;
  logic       logic_ready;

  kpt_clock_mux u_ctrl_clock_mux (
    .clk_func (ctrl_clk),
    .clk_test (clk),
    .select   (scan_mode),
    .clk_out  (ctrl_clock)
  );

  kpt_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (clk_rst_n)
  );

  kpt_reset_sync u_ctrl_reset_sync (
    .clk         (ctrl_clock),
    .rst_n_async (ctrl_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (ctrl_rst_sync_n)
  );

  // one stage per partition, equal depth, then the scan bypass
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      part_reset_stage <= 4'd0;
    end else begin
      part_reset_stage <= 4'hF;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_part_reset
    kpt_reset_mux u_part_reset_mux (
      .rst_n_internal (part_reset_stage[part]),
      .rst_n_port     (rst_n),
      .scan_mode      (scan_mode),
      .rst_n_out      (part_rst_n[part])
    );
  end

  // register accesses start only once the partitions are out of reset
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ready_stage <= 4'd0;
    end else begin
      ready_stage <= {ready_stage[2:0], 1'b1};
    end
  end

  assign logic_ready = ready_stage[3];

  // raw capture bus
  kpt_raw_stage u_raw_stage (
    .clk     (clk),
    .raw_in  (raw_in),
    .raw_out (raw_out)
  );

  // partitions
  logic [3:0][17:0] sample_data;
  logic [3:0]       sample_valid;
  logic [3:0]       sample_ready;
  logic [3:0][63:0] record_data;
  logic [3:0]       record_marker;
  logic [3:0]       record_valid;
  logic [3:0]       record_ready;
  logic [3:0]       period_tick;
  logic [3:0]       period_clear;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][11:0] cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_idle;
  logic [3:0]       part_hold;
  logic [3:0]       part_run;
  logic [3:0]       part_done;
  logic [3:0][2:0]  part_scan_out;

  assign sample_data  = {sample3_data, sample2_data, sample1_data, sample0_data};
  assign sample_valid = {sample3_valid, sample2_valid, sample1_valid, sample0_valid};

  assign sample0_ready = sample_ready[0];
  assign sample1_ready = sample_ready[1];
  assign sample2_ready = sample_ready[2];
  assign sample3_ready = sample_ready[3];

  kpt_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .sample_data   (sample_data[0]),
    .sample_valid  (sample_valid[0]),
    .sample_ready  (sample_ready[0]),
    .record_data   (record_data[0]),
    .record_marker (record_marker[0]),
    .record_valid  (record_valid[0]),
    .record_ready  (record_ready[0]),
    .period_tick   (period_tick[0]),
    .period_clear  (period_clear[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_idle      (cfg_idle[0]),
    .bist_hold     (part_hold[0]),
    .bist_run      (part_run[0]),
    .bist_done     (part_done[0]),
    .scan_in       (scan_in[2:0]),
    .scan_out      (part_scan_out[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  kpt_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .sample_data   (sample_data[1]),
    .sample_valid  (sample_valid[1]),
    .sample_ready  (sample_ready[1]),
    .record_data   (record_data[1]),
    .record_marker (record_marker[1]),
    .record_valid  (record_valid[1]),
    .record_ready  (record_ready[1]),
    .period_tick   (period_tick[1]),
    .period_clear  (period_clear[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_idle      (cfg_idle[1]),
    .bist_hold     (part_hold[1]),
    .bist_run      (part_run[1]),
    .bist_done     (part_done[1]),
    .scan_in       (scan_in[5:3]),
    .scan_out      (part_scan_out[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  kpt_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .sample_data   (sample_data[2]),
    .sample_valid  (sample_valid[2]),
    .sample_ready  (sample_ready[2]),
    .record_data   (record_data[2]),
    .record_marker (record_marker[2]),
    .record_valid  (record_valid[2]),
    .record_ready  (record_ready[2]),
    .period_tick   (period_tick[2]),
    .period_clear  (period_clear[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_idle      (cfg_idle[2]),
    .bist_hold     (part_hold[2]),
    .bist_run      (part_run[2]),
    .bist_done     (part_done[2]),
    .scan_in       (scan_in[8:6]),
    .scan_out      (part_scan_out[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  kpt_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .sample_data   (sample_data[3]),
    .sample_valid  (sample_valid[3]),
    .sample_ready  (sample_ready[3]),
    .record_data   (record_data[3]),
    .record_marker (record_marker[3]),
    .record_valid  (record_valid[3]),
    .record_ready  (record_ready[3]),
    .period_tick   (period_tick[3]),
    .period_clear  (period_clear[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_idle      (cfg_idle[3]),
    .bist_hold     (part_hold[3]),
    .bist_run      (part_run[3]),
    .bist_done     (part_done[3]),
    .scan_in       (scan_in[11:9]),
    .scan_out      (part_scan_out[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  // the top's own four chains are stitched after placement
  assign scan_out = {4'd0, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

  // bist sequence
  logic       bist_start;
  logic       bist_starting;
  logic       bist_hold;
  logic       bist_run;
  logic       bist_flush;
  logic       bist_busy;
  logic       bist_done;
  logic [15:0] bist_cycles;
  logic       poll_busy;
  logic       part_fail;
  logic [2:0] top_done;
  logic [2:0] top_fail;
  logic [2:0][8:0] top_fail_addr;
  logic [2:0] result_done;
  logic       full_clear_busy;

  kpt_bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .start       (bist_start),
    .starting    (bist_starting),
    .part_done   (part_done),
    .top_done    (top_done),
    .clear_busy  (poll_busy | full_clear_busy),
    .part_hold   (part_hold),
    .part_run    (part_run),
    .hold        (bist_hold),
    .run         (bist_run),
    .flush       (bist_flush),
    .busy        (bist_busy),
    .done        (bist_done),
    .cycles      (bist_cycles),
    .result_done (result_done)
  );

  // time base
  logic [3:0] idle_in;
  logic       all_idle;
  logic       top_empty;
  logic [35:0] period_count;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      idle_in  <= 4'hF;
      all_idle <= 1'b1;
    end else begin
      idle_in  <= cfg_idle;
      all_idle <= (&idle_in) & top_empty;
    end
  end

  kpt_time_base u_time_base (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .time_sync    (time_sync),
    .all_idle     (all_idle),
    .phase        (),
    .count        (period_count),
    .period_tick  (period_tick),
    .period_clear (period_clear)
  );

  // four-way merge
  logic [3:0][63:0] merge_in_data;
  logic [3:0]       merge_in_marker;
  logic [3:0]       merge_in_valid;
  logic [3:0]       merge_in_ready;
  logic [3:0]       port_empty;
  logic [63:0]      merged_data;
  logic             merged_marker;
  logic             merged_valid;
  logic             merged_ready;
  logic             merge_idle;
  logic             inc_ready;

  for (genvar part = 0; part < 4; part++) begin : g_record_port
    kpt_record_port #(.CHANNEL_BASE(6'(12 * part))) u_record_port (
      .clk           (clk),
      .rst_n         (clk_rst_n),
      .flush         (bist_flush),
      .record_data   (record_data[part]),
      .record_marker (record_marker[part]),
      .record_valid  (record_valid[part]),
      .record_ready  (record_ready[part]),
      .out_data      (merge_in_data[part]),
      .out_marker    (merge_in_marker[part]),
      .out_valid     (merge_in_valid[part]),
      .out_ready     (merge_in_ready[part]),
      .empty         (port_empty[part])
    );
  end

  kpt_merge #(.N(4)) u_merge (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .hold       (bist_hold),
    .flush      (bist_flush),
    .in_data    (merge_in_data),
    .in_marker  (merge_in_marker),
    .in_valid   (merge_in_valid),
    .in_ready   (merge_in_ready),
    .out_data   (merged_data),
    .out_marker (merged_marker),
    .out_valid  (merged_valid),
    .out_ready  (merged_ready),
    .idle       (merge_idle)
  );

  assign top_empty    = (&port_empty) & merge_idle;
  assign merged_ready = merged_marker | inc_ready;

  // event buffer
  logic [10:0]      event_level;
  logic [3:0]       drop_clear;
  logic [3:0][31:0] drop_count;

  kpt_event_buffer u_event_buffer (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .withdraw       (bist_starting),
    .hold           (bist_hold),
    .flush          (bist_flush),
    .in_valid       (merged_valid & ~merged_marker & inc_ready),
    .in_data        (merged_data),
    .event_data     (event_data),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .level          (event_level),
    .drop_clear     (drop_clear),
    .drop_count     (drop_count),
    .bist_run       (bist_run),
    .bist_done      (top_done[1:0]),
    .bist_fail      (top_fail[1:0]),
    .bist_fail_addr (top_fail_addr[1:0])
  );

  // summed spectrum
  logic        spec_cmd_valid;
  logic        spec_cmd_swap;
  logic        spec_cmd_clear;
  logic        spec_cmd_ack;
  logic        spec_read_req;
  logic [8:0]  spec_read_addr;
  logic        spec_read_ack;
  logic [31:0] spec_read_data;
  logic        spectrum_busy;
  logic        active_bank;

  kpt_summed_spectrum u_summed_spectrum (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .hold            (bist_hold),
    .flush           (bist_flush),
    .inc_valid       (merged_valid & ~merged_marker),
    .inc_bin         (merged_data[55:48]),
    .inc_pileup      (merged_data[57]),
    .inc_ready       (inc_ready),
    .boundary        (merged_valid & merged_marker),
    .cmd_valid       (spec_cmd_valid),
    .cmd_swap        (spec_cmd_swap),
    .cmd_clear       (spec_cmd_clear),
    .cmd_ack         (spec_cmd_ack),
    .read_req        (spec_read_req),
    .read_addr       (spec_read_addr),
    .read_ack        (spec_read_ack),
    .read_data       (spec_read_data),
    .busy            (spectrum_busy),
    .active_bank     (active_bank),
    .full_clear_busy (full_clear_busy),
    .bist_run        (bist_run),
    .bist_done       (top_done[2]),
    .bist_fail       (top_fail[2]),
    .bist_fail_addr  (top_fail_addr[2])
  );

  // register port bridge
  logic        access_start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  kpt_reg_bridge u_bridge (
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .logic_ready     (logic_ready),
    .ctrl_clk        (ctrl_clock),
    .ctrl_rst_n      (ctrl_rst_sync_n),
    .rst_n_port      (rst_n),
    .ctrl_rst_n_port (ctrl_rst_n),
    .scan_mode       (scan_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // register map and configuration bus
  logic        part_req;
  logic        part_write;
  logic [3:0]  part_target;
  logic [11:0] part_addr;
  logic [31:0] part_wdata;
  logic        part_access_done;
  logic [31:0] part_rdata;

  kpt_top_regs u_top_regs (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_any_fail    ((|top_fail) | part_fail),
    .spectrum_busy    (spectrum_busy),
    .active_bank      (active_bank),
    .all_idle         (&idle_in),
    .reset_clear_busy (poll_busy | full_clear_busy),
    .period_count     (period_count),
    .drop_count       (drop_count),
    .event_level      (event_level),
    .bist_cycles      (bist_cycles),
    .result_done      (result_done),
    .result_fail      (top_fail),
    .result_addr      (top_fail_addr),
    .drop_clear       (drop_clear),
    .bist_start       (bist_start),
    .spec_cmd_valid   (spec_cmd_valid),
    .spec_cmd_swap    (spec_cmd_swap),
    .spec_cmd_clear   (spec_cmd_clear),
    .spec_cmd_ack     (spec_cmd_ack),
    .spec_read_req    (spec_read_req),
    .spec_read_addr   (spec_read_addr),
    .spec_read_ack    (spec_read_ack),
    .spec_read_data   (spec_read_data),
    .part_req         (part_req),
    .part_write       (part_write),
    .part_target      (part_target),
    .part_addr        (part_addr),
    .part_wdata       (part_wdata),
    .part_done        (part_access_done),
    .part_rdata       (part_rdata)
  );

  kpt_cfg_master u_cfg_master (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .ready        (logic_ready),
    .host_req     (part_req),
    .host_write   (part_write),
    .host_target  (part_target),
    .host_addr    (part_addr),
    .host_wdata   (part_wdata),
    .host_done    (part_access_done),
    .host_rdata   (part_rdata),
    .poll_start   (bist_flush),
    .poll_results (1'b1),
    .poll_busy    (poll_busy),
    .part_fail    (part_fail),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

endmodule
