module kpt_lane
  import kpt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [5:0]        phase,
  input  logic              period_start,
  input  logic [3:0]        sample_valid,
  input  logic [3:0][13:0]  sample_value,
  input  logic [3:0]        chan_enable,
  input  logic              hold,
  input  logic              flush,
  input  logic [3:0]        chan_flush,
  output logic [3:0]        chan_busy,
  input  logic              bist_en,
  input  logic              state_bist_men,
  input  logic              state_bist_wen,
  input  logic              state_bist_ren,
  input  logic              spectrum_bist_men,
  input  logic              spectrum_bist_wen,
  input  logic              spectrum_bist_ren,
  input  logic [7:0]        bist_addr,
  input  logic              bist_pattern,
  output logic [63:0]       state_rdata,
  output logic [63:0]       spectrum_rdata,
  input  logic              host_req,
  input  logic              host_write,
  input  logic [9:0]        host_addr,
  input  logic [31:0]       host_wdata,
  output logic              host_ack,
  output logic [31:0]       host_rdata,
  output logic              clear_busy,
  output logic              rec_valid,
  output logic [LANE_RECORD_MSB:0] rec_data,
  output logic              rec_end
);

  // lane core and state memory
  logic        state_req;
  logic        state_write;
  logic [5:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic        core_host_req;
  logic [5:0]  core_host_addr;
  logic        core_host_ack;
  logic [63:0] core_host_rdata;

  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic [63:0] half_mask;

  assign half_mask = access_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  kpt_lane_core #(.LANE(LANE)) u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .period_start   (period_start),
    .sample_valid   (sample_valid),
    .sample_value   (sample_value),
    .chan_enable    (chan_enable),
    .hold           (hold),
    .flush          (flush),
    .chan_flush     (chan_flush),
    .chan_busy      (chan_busy),
    .mem_req        (state_req),
    .mem_write      (state_write),
    .mem_addr       (state_addr),
    .mem_wdata      (state_wdata),
    .mem_wmask      (state_wmask),
    .mem_rdata      (state_rdata),
    .host_req       (core_host_req),
    .host_write     (access_write),
    .host_addr      (core_host_addr),
    .host_wdata     ({2{access_wdata}}),
    .host_wmask     (half_mask),
    .host_ack       (core_host_ack),
    .host_rdata     (core_host_rdata),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_end        (rec_end)
  );

  kpt_sram #(.DEPTH(64), .MASK_GROUPS(2)) u_state (
    .clk       (clk),
    .hold      (hold),
    .req       (state_req),
    .write     (state_write),
    .addr      (state_addr),
    .wdata     (state_wdata),
    .wmask     (state_wmask),
    .rdata     (state_rdata),
    .bist_en   (bist_en),
    .bist_men  (state_bist_men),
    .bist_wen  (state_bist_wen),
    .bist_ren  (state_bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  ({64{bist_pattern}}),
    .bist_bm   ('1)
  );

  // histogram and spectrum memory
  logic        spectrum_req;
  logic        spectrum_write;
  logic [7:0]  spectrum_addr;
  logic [63:0] spectrum_wdata;
  logic [63:0] spectrum_wmask;
  logic        histogram_req;
  logic        histogram_ack;
  logic [31:0] histogram_rdata;

  kpt_histogram u_histogram (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .flush       (flush),
    .rec_valid   (rec_valid),
    .rec_bin     (rec_data[LANE_ENERGY_MSB:LANE_ENERGY_MSB-7]),
    .rec_channel (rec_data[LANE_CHANNEL_MSB:LANE_CHANNEL_LSB]),
    .host_req    (histogram_req),
    .host_write  (access_write),
    .host_bin    (access_addr[8:1]),
    .host_half   (access_addr[0]),
    .host_wdata  (access_wdata),
    .host_ack    (histogram_ack),
    .host_rdata  (histogram_rdata),
    .clear_busy  (clear_busy),
    .mem_req     (spectrum_req),
    .mem_write   (spectrum_write),
    .mem_addr    (spectrum_addr),
    .mem_wdata   (spectrum_wdata),
    .mem_wmask   (spectrum_wmask),
    .mem_rdata   (spectrum_rdata)
  );

  kpt_sram #(.DEPTH(256), .MASK_GROUPS(4)) u_spectrum (
    .clk       (clk),
    .hold      (hold),
    .req       (spectrum_req),
    .write     (spectrum_write),
    .addr      (spectrum_addr),
    .wdata     (spectrum_wdata),
    .wmask     (spectrum_wmask),
    .rdata     (spectrum_rdata),
    .bist_en   (bist_en),
    .bist_men  (spectrum_bist_men),
    .bist_wen  (spectrum_bist_wen),
    .bist_ren  (spectrum_bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_pattern}}),
    .bist_bm   ('1)
  );

  // lane window
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_STATE,
    WINDOW_SPECTRUM
  } window_t;

  window_t    window;
  logic [1:0] alias_channel;
  logic       alias_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= WINDOW_IDLE;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      alias_channel <= '0;
      alias_write <= 1'b0;
      core_host_req <= 1'b0;
      core_host_addr <= '0;
      histogram_req <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else begin
      core_host_req <= 1'b0;
      histogram_req <= 1'b0;
      host_ack <= 1'b0;
      case (window)
        WINDOW_IDLE: begin
          if (host_req) begin
            access_write <= host_write;
            access_addr <= host_addr[8:0];
            access_wdata <= host_wdata;
            alias_channel <= '0;
            alias_write <= host_write & (host_addr[9:5] == 5'b00100);
            if (host_addr[9]) begin
              window <= WINDOW_SPECTRUM;
              histogram_req <= 1'b1;
            end else if (host_addr[9:7] == 3'b000) begin
              window <= WINDOW_STATE;
              core_host_req <= 1'b1;
              core_host_addr <= host_addr[6:1];
            end else if (host_addr[9:5] == 5'b00100) begin
              window <= WINDOW_STATE;
              core_host_req <= 1'b1;
              core_host_addr <= {2'b00, host_addr[4:1]};
            end else begin
              host_ack <= 1'b1;
              host_rdata <= '0;
            end
          end
        end
        WINDOW_STATE: begin
          if (core_host_ack) begin
            if (alias_write && alias_channel != 2'd3) begin
              alias_channel <= alias_channel + 2'd1;
              core_host_req <= 1'b1;
              core_host_addr <= {alias_channel + 2'd1, access_addr[4:1]};
            end else begin
              window <= WINDOW_IDLE;
              host_ack <= 1'b1;
              host_rdata <= access_addr[0] ? core_host_rdata[63:32] : core_host_rdata[31:0];
            end
          end
        end
        WINDOW_SPECTRUM: begin
          if (histogram_ack) begin
            window <= WINDOW_IDLE;
            host_ack <= 1'b1;
            host_rdata <= histogram_rdata;
          end
        end
        default: begin
          window <= WINDOW_IDLE;
        end
      endcase
    end
  end

endmodule
