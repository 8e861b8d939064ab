module kpt_part #(
  parameter int LANES = kpt_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] sample_data,
  input  logic        sample_valid,
  output logic        sample_ready,
  output logic [63:0] record_data,
  output logic        record_marker,
  output logic        record_valid,
  input  logic        record_ready,
  input  logic        period_tick,
  input  logic        period_clear,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_idle,
  input  logic        bist_hold,
  input  logic        bist_run,
  output logic        bist_done,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // last reset stage, bypassed in scan
  logic reset_stage;
  logic part_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
    end
  end

  kpt_reset_mux u_reset_mux (
    .rst_n_internal (reset_stage),
    .rst_n_port     (rst_n),
    .scan_mode      (scan_mode),
    .rst_n_out      (part_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 3'b000;

  // input registers
  logic [17:0] sample_data_q;
  logic        sample_valid_q;
  logic        record_ready_q;
  logic        tick_q;
  logic        clear_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        hold_q;
  logic        run_q;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      sample_data_q <= '0;
      sample_valid_q <= 1'b0;
      record_ready_q <= 1'b0;
      tick_q <= 1'b0;
      clear_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      hold_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      sample_data_q <= sample_data;
      sample_valid_q <= sample_valid;
      record_ready_q <= record_ready;
      tick_q <= period_tick;
      clear_q <= period_clear;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      hold_q <= bist_hold;
      run_q <= bist_run;
    end
  end

  // phase and period count
  logic [5:0]  phase;
  logic [35:0] count;
  logic        period_end;
  logic        period_start;

  assign period_end = tick_q | (phase == 6'd63);
  assign period_start = (phase == 6'd0);

  // the carry into the upper half is taken from a flop, ticks are a period apart
  logic low_full;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      phase <= '0;
      count <= '0;
      low_full <= 1'b0;
    end else begin
      phase <= period_end ? 6'd0 : phase + 6'd1;
      low_full <= &count[17:0];
      if (tick_q) begin
        count[17:0] <= clear_q ? '0 : count[17:0] + 18'd1;
        count[35:18] <= clear_q ? '0 : count[35:18] + 18'(low_full);
      end
    end
  end

  // bist hold and the flush at its end
  logic hold_prev;
  logic run_prev;
  logic flush;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      hold_prev <= 1'b0;
      run_prev <= 1'b0;
    end else begin
      hold_prev <= hold_q;
      run_prev <= run_q;
    end
  end

  assign flush = hold_prev & ~hold_q;

  // sequencer
  localparam int CHANNELS = 4 * LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [CHANNELS-1:0]       enable;
  logic [CHANNELS-1:0]       lane_sample_valid;
  logic [CHANNELS-1:0][13:0] lane_sample_value;
  logic [35:0]       stamp_period;

  kpt_sequencer #(.CHANNELS(CHANNELS)) u_sequencer (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .hold         (hold_q),
    .scan_en      (scan_en),
    .period_end   (period_end),
    .count        (count),
    .enable       (enable),
    .in_valid     (sample_valid_q),
    .in_data      (sample_data_q),
    .sample_ready (sample_ready),
    .sample_valid (lane_sample_valid),
    .sample_value (lane_sample_value),
    .stamp_period (stamp_period)
  );

  // stamp history: the sequencer's stamp is H1, these hold H2 to H5
  logic [3:0][35:0] stamp_history;
  logic             history_clk;

  kpt_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (period_end & ~hold_q),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      stamp_history <= '0;
    end else begin
      stamp_history <= {stamp_history[2:0], stamp_period};
    end
  end

  // lanes
  logic [CHANNELS-1:0]       chan_flush;
  logic [CHANNELS-1:0]       chan_busy;
  logic                      clear_busy;
  logic [LANES-1:0]          host_req;
  logic                      host_write;
  logic [5:0]                host_addr;
  logic                      host_half;
  logic [31:0]               host_wdata;
  logic [LANES-1:0]          host_ack;
  logic [LANES-1:0][63:0]    host_rdata;
  logic                      spectrum_host_req;
  logic [LANE_BITS-1:0] spectrum_host_lane;
  logic [7:0]                spectrum_host_bin;
  logic                      spectrum_host_done;
  logic [LANES-1:0]          spectrum_req;
  logic [LANES-1:0]          spectrum_write;
  logic [7:0]                spectrum_addr;
  logic [63:0]               spectrum_wdata;
  logic [63:0]               spectrum_wmask;
  logic [2*LANES-1:0]        engine_done;
  logic [2*LANES-1:0]        engine_fail;
  logic [2*LANES-1:0][8:0]   engine_fail_addr;
  logic                      bist_en;
  logic                      state_bist_men;
  logic                      state_bist_wen;
  logic                      state_bist_ren;
  logic                      spectrum_bist_men;
  logic                      spectrum_bist_wen;
  logic                      spectrum_bist_ren;
  logic [7:0]                bist_addr;
  logic                      bist_pattern;
  logic [LANES-1:0][63:0]    state_rdata;
  logic [LANES-1:0][63:0]    spectrum_rdata;
  logic [LANES-1:0]          rec_valid;
  logic [LANES-1:0][kpt_pkg::LANE_RECORD_MSB:0] rec_data;
  logic [LANES-1:0]          rec_end;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kpt_lane #(.LANE(l)) u_lane (
      .clk                (clk),
      .rst_n              (part_rst_n),
      .scan_en            (scan_en),
      .phase              (phase),
      .period_start       (period_start),
      .sample_valid       (lane_sample_valid[4*l +: 4]),
      .sample_value       (lane_sample_value[4*l +: 4]),
      .chan_enable        (enable[4*l +: 4]),
      .hold               (hold_q),
      .flush              (flush),
      .chan_flush         (chan_flush[4*l +: 4]),
      .chan_busy          (chan_busy[4*l +: 4]),
      .bist_en            (bist_en),
      .state_bist_men     (state_bist_men),
      .state_bist_wen     (state_bist_wen),
      .state_bist_ren     (state_bist_ren),
      .spectrum_bist_men  (spectrum_bist_men),
      .spectrum_bist_wen  (spectrum_bist_wen),
      .spectrum_bist_ren  (spectrum_bist_ren),
      .bist_addr          (bist_addr),
      .bist_pattern       (bist_pattern),
      .state_rdata        (state_rdata[l]),
      .spectrum_rdata     (spectrum_rdata[l]),
      .host_req           (host_req[l]),
      .host_write         (host_write),
      .host_addr          (host_addr),
      .host_half          (host_half),
      .host_wdata         (host_wdata),
      .host_ack           (host_ack[l]),
      .host_rdata         (host_rdata[l]),
      .spectrum_req       (spectrum_req[l]),
      .spectrum_write     (spectrum_write[l]),
      .spectrum_addr      (spectrum_addr),
      .spectrum_wdata     (spectrum_wdata),
      .spectrum_wmask     (spectrum_wmask),
      .rec_valid          (rec_valid[l]),
      .rec_data           (rec_data[l]),
      .rec_end            (rec_end[l])
    );
  end

  // one histogram for every lane's spectrum memory
  logic [LANES-1:0][7:0] rec_bin;
  logic [LANES-1:0][1:0] rec_channel;

  for (genvar l = 0; l < LANES; l++) begin : g_record_fields
    assign rec_bin[l] = rec_data[l][kpt_pkg::LANE_ENERGY_MSB -: 8];
    assign rec_channel[l] = rec_data[l][kpt_pkg::LANE_CHANNEL_MSB:kpt_pkg::LANE_CHANNEL_LSB];
  end

  kpt_histogram #(.LANES(LANES)) u_histogram (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .hold        (hold_q),
    .flush       (flush),
    .rec_valid   (rec_valid),
    .rec_bin     (rec_bin),
    .rec_channel (rec_channel),
    .host_req    (spectrum_host_req),
    .host_lane   (spectrum_host_lane),
    .host_write  (host_write),
    .host_bin    (spectrum_host_bin),
    .host_half   (host_half),
    .host_wdata  (host_wdata),
    .host_done   (spectrum_host_done),
    .clear_busy  (clear_busy),
    .mem_req     (spectrum_req),
    .mem_write   (spectrum_write),
    .mem_addr    (spectrum_addr),
    .mem_wdata   (spectrum_wdata),
    .mem_wmask   (spectrum_wmask),
    .mem_rdata   (spectrum_rdata)
  );

  // one march for every macro of the partition
  kpt_part_bist #(.LANES(LANES)) u_bist (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .run            (run_q),
    .bist_en        (bist_en),
    .state_men      (state_bist_men),
    .state_wen      (state_bist_wen),
    .state_ren      (state_bist_ren),
    .spectrum_men   (spectrum_bist_men),
    .spectrum_wen   (spectrum_bist_wen),
    .spectrum_ren   (spectrum_bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .state_rdata    (state_rdata),
    .spectrum_rdata (spectrum_rdata),
    .done           (engine_done),
    .fail           (engine_fail),
    .fail_addr      (engine_fail_addr)
  );

  // batch sorter for all lanes, the lanes close their batches in lockstep
  logic        batch_valid;
  logic        batch_marker;
  logic [63:0] batch_data;
  logic        batch_ready;
  logic        sorter_idle;

  kpt_batch_sorter #(.LANES(LANES)) u_sorter (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .flush          (flush),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_end        (rec_end[0]),
    .release_period (stamp_history[3]),
    .out_valid      (batch_valid),
    .out_marker     (batch_marker),
    .out_data       (batch_data),
    .out_ready      (batch_ready),
    .idle           (sorter_idle)
  );

  // record port
  // record_ready is registered at the edge, so the transfer at an offer is only
  // known a cycle later: each offer lasts one cycle and is repeated if not taken
  typedef enum logic [1:0] {
    PORT_EMPTY,
    PORT_OFFER,
    PORT_CHECK
  } port_t;

  port_t port;
  logic  port_load;

  // a batch closed during the hold is still offered in the flush cycle, which
  // wipes it, so the port takes nothing in that cycle either
  always_comb begin
    port_load = 1'b0;
    if (!hold_q && !flush && batch_valid) begin
      port_load = (port == PORT_EMPTY) || (port == PORT_CHECK && record_ready_q);
    end
  end

  assign batch_ready = port_load;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      port <= PORT_EMPTY;
      record_valid <= 1'b0;
      record_marker <= 1'b0;
      record_data <= '0;
    end else if (hold_q) begin
      port <= PORT_EMPTY;
      record_valid <= 1'b0;
    end else begin
      record_valid <= 1'b0;
      case (port)
        PORT_OFFER: begin
          port <= PORT_CHECK;
        end
        PORT_CHECK: begin
          if (!record_ready_q) begin
            port <= PORT_OFFER;
            record_valid <= 1'b1;
          end else if (!port_load) begin
            port <= PORT_EMPTY;
          end
        end
        default: begin
        end
      endcase
      if (port_load) begin
        port <= PORT_OFFER;
        record_valid <= 1'b1;
        record_marker <= batch_marker;
        record_data <= batch_data;
      end
    end
  end

  logic records_idle;

  assign records_idle = sorter_idle & ((port == PORT_EMPTY) | record_marker);

  // an enable write waits while bist holds the lanes, because the flush at
  // the end of the hold would wipe it, and while the spectra are cleared
  logic clear_pending;

  assign clear_pending = clear_busy | hold_q | flush;

  // configuration
  kpt_part_cfg #(.LANES(LANES)) u_cfg (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .phase          (phase),
    .period_end     (period_end),
    .flush          (flush),
    .cfg_valid      (cfg_valid_q),
    .cfg_write      (cfg_write_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_idle       (cfg_idle),
    .enable         (enable),
    .chan_flush     (chan_flush),
    .chan_busy      (chan_busy),
    .clear_busy     (clear_pending),
    .records_idle   (records_idle),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_half      (host_half),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .spectrum_req   (spectrum_host_req),
    .spectrum_lane  (spectrum_host_lane),
    .spectrum_bin   (spectrum_host_bin),
    .spectrum_done  (spectrum_host_done),
    .spectrum_rdata (spectrum_rdata),
    .bist_done      (engine_done),
    .bist_fail      (engine_fail),
    .bist_fail_addr (engine_fail_addr)
  );

  // done of this run only, a stale done of the last run is masked for two cycles
  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= run_q & run_prev & (&engine_done);
    end
  end

endmodule
