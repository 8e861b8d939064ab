module kpt_histogram #(
  parameter int LANES = 1,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  flush,
  input  logic [LANES-1:0]      rec_valid,
  input  logic [LANES-1:0][7:0] rec_bin,
  input  logic [LANES-1:0][1:0] rec_channel,
  input  logic                  host_req,
  input  logic [LANE_BITS-1:0]  host_lane,
  input  logic                  host_write,
  input  logic [7:0]            host_bin,
  input  logic                  host_half,
  input  logic [31:0]           host_wdata,
  output logic                  host_done,
  output logic                  clear_busy,
  output logic [LANES-1:0]      mem_req,
  output logic [LANES-1:0]      mem_write,
  output logic [7:0]            mem_addr,
  output logic [63:0]           mem_wdata,
  output logic [63:0]           mem_wmask,
  input  logic [LANES-1:0][63:0] mem_rdata
);

  // clear of all 256 bins of every lane after reset and after BIST
  logic [7:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (flush) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy && !hold) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // increment of lane l starts l cycles after its record, so the lanes'
  // reads, adds and writes never fall in one cycle. Bin and channel are taken
  // from the lane's record register, which holds for the 16 cycles of a slot.
  logic [LANES-1:0][4:0] stage;
  logic [LANES-1:0]      start;
  logic [LANES-1:0]      delay;

  assign start[0] = rec_valid[0] & ~clear_busy;

  for (genvar l = 1; l < LANES; l++) begin : g_delay
    logic [l:0] queue;

    assign queue[0] = rec_valid[l] & ~clear_busy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[l:1] <= '0;
      end else if (flush || hold) begin
        queue[l:1] <= '0;
      end else begin
        queue[l:1] <= queue[l-1:0];
      end
    end

    assign start[l] = queue[l];
    assign delay[l] = |queue[l:1];
  end

  assign delay[0] = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (flush || hold) begin
      stage <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        stage[l] <= {stage[l][3:0], start[l]};
      end
    end
  end

  // saturating add of the field whose read data has arrived
  logic [15:0] field;
  logic [15:0] field_next;

  always_comb begin
    field = '0;
    for (int l = 0; l < LANES; l++) begin
      if (stage[l][3]) begin
        field = mem_rdata[l][16 * rec_channel[l] +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_next <= '0;
    end else begin
      field_next <= (field == 16'hffff) ? field : field + 16'd1;
    end
  end

  // host access in cycles that no increment of any lane uses
  logic       host_pending;
  logic       host_issue;
  logic       increment_busy;
  logic [2:0] host_read;
  logic       host_written;

  always_comb begin
    increment_busy = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      increment_busy = increment_busy | stage[l][0] | stage[l][4];
    end
  end

  assign host_issue = host_pending & ~clear_busy & ~hold & ~increment_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_read <= '0;
      host_written <= 1'b0;
    end else begin
      if (host_req) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_read <= {host_read[1:0], host_issue & ~host_write};
      host_written <= host_issue & host_write;
    end
  end

  // read data is on the lane's mem_rdata in the cycle of host_done
  assign host_done = host_written | host_read[2];

  // memory port: clear, then increments, then host
  always_comb begin
    mem_req = '0;
    mem_write = '0;
    mem_addr = host_bin;
    mem_wdata = {2{host_wdata}};
    mem_wmask = host_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (clear_busy) begin
      mem_req = {LANES{~hold}};
      mem_write = '1;
      mem_addr = clear_addr;
      mem_wdata = '0;
      mem_wmask = '1;
    end else if (increment_busy) begin
      for (int l = 0; l < LANES; l++) begin
        if (stage[l][0]) begin
          mem_req[l] = 1'b1;
          mem_addr = rec_bin[l];
        end else if (stage[l][4]) begin
          mem_req[l] = 1'b1;
          mem_write[l] = 1'b1;
          mem_addr = rec_bin[l];
          mem_wdata = {4{field_next}};
          mem_wmask = 64'hffff << {rec_channel[l], 4'd0};
        end
      end
    end else if (host_issue) begin
      mem_req[host_lane] = 1'b1;
      mem_write[host_lane] = host_write;
    end
  end

  // records leave a lane at most once per slot and the lanes release in the
  // same cycle, so no two increments share an access cycle and a lane's
  // record register holds until its write
  for (genvar l = 0; l < LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) rec_valid[l] |-> stage[l] == '0 && !delay[l]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(stage[LANES-1:0] & {LANES{5'b10001}}));

endmodule
