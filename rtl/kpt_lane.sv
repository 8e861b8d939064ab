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
  input  logic              host_req,
  input  logic              host_write,
  input  logic [5:0]        host_addr,
  input  logic              host_half,
  input  logic [31:0]       host_wdata,
  output logic              host_ack,
  output logic [63:0]       host_rdata,
  output logic              rec_valid,
  output logic [LANE_RECORD_MSB:0] rec_data,
  output logic              rec_end,
  input  logic              spectrum_req,
  input  logic              spectrum_write,
  input  logic [7:0]        spectrum_addr,
  input  logic [63:0]       spectrum_wdata,
  input  logic [63:0]       spectrum_wmask,
  output logic [63:0]       spectrum_rdata,
  input  logic              bist_en,
  input  logic              state_bist_men,
  input  logic              state_bist_wen,
  input  logic              state_bist_ren,
  input  logic              spectrum_bist_men,
  input  logic              spectrum_bist_wen,
  input  logic              spectrum_bist_ren,
  input  logic [7:0]        bist_addr,
  input  logic              bist_pattern,
  output logic [63:0]       state_rdata
);

  // lane core and state memory
  logic        state_req;
  logic        state_write;
  logic [5:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic [63:0] half_mask;

  assign half_mask = host_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  kpt_lane_core #(.LANE(LANE)) u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .period_start (period_start),
    .sample_valid (sample_valid),
    .sample_value (sample_value),
    .chan_enable  (chan_enable),
    .hold         (hold),
    .flush        (flush),
    .chan_flush   (chan_flush),
    .chan_busy    (chan_busy),
    .mem_req      (state_req),
    .mem_write    (state_write),
    .mem_addr     (state_addr),
    .mem_wdata    (state_wdata),
    .mem_wmask    (state_wmask),
    .mem_rdata    (state_rdata),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   ({2{host_wdata}}),
    .host_wmask   (half_mask),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_end      (rec_end)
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

  // spectrum memory, served by the partition's histogram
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
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_pattern}}),
    .bist_bm   ('1)
  );

endmodule
