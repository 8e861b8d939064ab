module kpt_part_cfg #(
  parameter int LANES = 3,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [5:0]                  phase,
  input  logic                        period_end,
  input  logic                        flush,
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_idle,
  output logic [4*LANES-1:0]         enable,
  output logic [4*LANES-1:0]         chan_flush,
  input  logic [4*LANES-1:0]         chan_busy,
  input  logic                        clear_busy,
  input  logic                        records_idle,
  output logic [LANES-1:0]            host_req,
  output logic                        host_write,
  output logic [5:0]                  host_addr,
  output logic                        host_half,
  output logic [31:0]                 host_wdata,
  input  logic [LANES-1:0]            host_ack,
  input  logic [LANES-1:0][63:0]      host_rdata,
  output logic                        spectrum_req,
  output logic [LANE_BITS-1:0]        spectrum_lane,
  output logic [7:0]                  spectrum_bin,
  input  logic                        spectrum_done,
  input  logic [LANES-1:0][63:0]      spectrum_rdata,
  input  logic [2*LANES-1:0]          bist_done,
  input  logic [2*LANES-1:0]          bist_fail,
  input  logic [2*LANES-1:0][8:0]     bist_fail_addr
);

  typedef enum logic [2:0] {
    IDLE,
    STATE_WAIT,
    SPECTRUM_WAIT,
    ENABLE_CLEAR,
    ENABLE_BOUNDARY,
    ENABLE_FLUSH,
    ENABLE_BUSY
  } state_t;

  localparam int CHANNELS = 4 * LANES;

  state_t           state;
  logic [11:0]      enable_reg;
  logic [11:0]      enable_next;
  logic [CHANNELS-1:0] present_reg;
  logic [CHANNELS-1:0] present_next;
  logic [CHANNELS-1:0] disabling;
  logic [CHANNELS-1:0] busy_q;
  logic [LANES-1:0] acked;
  logic [LANES-1:0] selected;
  logic [8:0]       offset;
  logic [1:0]       alias_channel;
  logic             alias_write;
  logic [1:0]       busy_wait;

  // enable bits of the lanes present, the others are only read back
  assign present_reg = enable_reg[CHANNELS-1:0];
  assign present_next = enable_next[CHANNELS-1:0];

  // effective enables move only at a period boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (flush) begin
      enable <= '0;
    end else if (period_end) begin
      enable <= present_reg & ~disabling;
    end
  end

  // a disabled channel is flushed in its own slot, after its last write-back
  logic [3:0] flush_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      flush_slot[k] = (phase == 6'(16 * k + 7));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_flush <= '0;
      busy_q <= '0;
    end else begin
      chan_flush <= (state == ENABLE_FLUSH) ? (disabling & {LANES{flush_slot}}) : '0;
      busy_q <= chan_busy;
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] result;
  logic [2:0]  result_index;

  assign status = {29'd0, &bist_done, clear_busy, cfg_idle};
  assign result_index = cfg_addr[2:0];

  logic [7:0]      done_all;
  logic [7:0]      fail_all;
  logic [7:0][8:0] fail_addr_all;

  always_comb begin
    done_all = 8'(bist_done);
    fail_all = 8'(bist_fail);
    fail_addr_all = '0;
    for (int m = 0; m < 2 * LANES; m++) begin
      fail_addr_all[m] = bist_fail_addr[m];
    end
    result = {done_all[result_index], fail_all[result_index], 21'd0, fail_addr_all[result_index]};
  end

  // requests: a lane window offset becomes one state memory access through
  // the lane core's host port, one spectrum access or an immediate reply
  logic [1:0]       lane_field;
  logic             lane_present;
  logic             all_lanes;
  logic [9:0]       window_offset;
  logic [LANES-1:0] window_lanes;
  logic [1:0]       window_lane;
  logic             read_half;

  localparam logic [3:0] LANE_MAP = 4'((1 << (LANES + 1)) - 2);

  assign lane_field = cfg_addr[11:10];
  assign lane_present = LANE_MAP[lane_field];
  assign all_lanes = (cfg_addr[11:9] == 3'b001);
  assign window_offset = all_lanes ? {1'b0, cfg_addr[8:0]} : cfg_addr[9:0];
  assign window_lane = all_lanes ? 2'd0 : lane_field - 2'd1;
  assign window_lanes = (all_lanes && cfg_write) ? '1 : LANES'(1) << window_lane;

  // the alias writes word i of each channel in turn, a read takes channel 0
  assign host_addr = (offset[8:7] == 2'b00) ? offset[6:1] : {alias_channel, offset[4:1]};
  assign host_half = offset[0];
  assign spectrum_bin = offset[8:1];
  assign read_half = offset[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      enable_reg <= '0;
      enable_next <= '0;
      disabling <= '0;
      acked <= '0;
      selected <= '0;
      offset <= '0;
      alias_channel <= '0;
      alias_write <= 1'b0;
      busy_wait <= '0;
      host_req <= '0;
      host_write <= 1'b0;
      host_wdata <= '0;
      spectrum_req <= 1'b0;
      spectrum_lane <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      host_req <= '0;
      spectrum_req <= 1'b0;
      if (flush) begin
        enable_reg <= '0;
        disabling <= '0;
      end
      case (state)
        IDLE: begin
          if (cfg_valid) begin
            host_write <= cfg_write;
            host_wdata <= cfg_wdata;
            offset <= window_offset[8:0];
            alias_channel <= '0;
            alias_write <= 1'b0;
            selected <= window_lanes;
            acked <= ~window_lanes;
            spectrum_lane <= LANE_BITS'(window_lane);
            cfg_rdata <= '0;
            if (cfg_addr == 12'h000 && cfg_write) begin
              enable_next <= cfg_wdata[11:0];
              state <= ENABLE_CLEAR;
            end else if ((all_lanes || lane_present) && window_offset[9]) begin
              spectrum_req <= 1'b1;
              state <= SPECTRUM_WAIT;
            end else if ((all_lanes || lane_present) && window_offset[9:7] == 3'b000) begin
              host_req <= window_lanes;
              state <= STATE_WAIT;
            end else if ((all_lanes || lane_present) && window_offset[9:5] == 5'b00100) begin
              alias_write <= cfg_write;
              host_req <= window_lanes;
              state <= STATE_WAIT;
            end else begin
              cfg_ack <= 1'b1;
              if (cfg_addr == 12'h000) begin
                cfg_rdata <= {20'd0, enable_reg};
              end else if (cfg_addr == 12'h001) begin
                cfg_rdata <= status;
              end else if (cfg_addr[11:3] == 9'h001) begin
                cfg_rdata <= result;
              end
            end
          end
        end
        STATE_WAIT: begin
          acked <= acked | host_ack;
          for (int l = 0; l < LANES; l++) begin
            if (host_ack[l] && !host_write) begin
              cfg_rdata <= read_half ? host_rdata[l][63:32] : host_rdata[l][31:0];
            end
          end
          if (&(acked | host_ack)) begin
            if (alias_write && alias_channel != 2'd3) begin
              alias_channel <= alias_channel + 2'd1;
              acked <= ~selected;
              host_req <= selected;
            end else begin
              cfg_ack <= 1'b1;
              state <= IDLE;
            end
          end
        end
        SPECTRUM_WAIT: begin
          if (spectrum_done) begin
            if (!host_write) begin
              cfg_rdata <= read_half ? spectrum_rdata[spectrum_lane][63:32] : spectrum_rdata[spectrum_lane][31:0];
            end
            cfg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        ENABLE_CLEAR: begin
          if (!clear_busy) begin
            if (((present_reg | enable) & ~present_next) == '0) begin
              enable_reg <= enable_next;
              cfg_ack <= 1'b1;
              state <= IDLE;
            end else begin
              disabling <= (present_reg | enable) & ~present_next;
              state <= ENABLE_BOUNDARY;
            end
          end
        end
        ENABLE_BOUNDARY: begin
          if (period_end) begin
            state <= ENABLE_FLUSH;
          end
        end
        ENABLE_FLUSH: begin
          busy_wait <= '0;
          if (period_end) begin
            state <= ENABLE_BUSY;
          end
        end
        ENABLE_BUSY: begin
          if (busy_wait != 2'd3) begin
            busy_wait <= busy_wait + 2'd1;
          end else if (((busy_q & disabling) == '0) && !clear_busy) begin
            enable_reg <= enable_next;
            disabling <= '0;
            cfg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // idle: nothing enabled, nothing in flight, no record waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= (present_reg == '0) & (enable == '0) & (busy_q == '0) & records_idle;
    end
  end

endmodule
