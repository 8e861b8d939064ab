module kpt_histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        flush,
  input  logic        rec_valid,
  input  logic [7:0]  rec_bin,
  input  logic [1:0]  rec_channel,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_bin,
  input  logic        host_half,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        clear_busy,
  output logic        mem_req,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata
);

  // clear of all 256 bins after reset and after BIST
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

  // increment: read the bin, add one to the channel's field, masked write
  logic [4:0]      stage;
  logic [4:0][7:0] stage_bin;
  logic [4:0][1:0] stage_channel;
  logic [15:0]     field;
  logic [15:0]     field_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      stage_bin <= '0;
      stage_channel <= '0;
    end else if (flush || hold) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], rec_valid & ~clear_busy};
      stage_bin <= {stage_bin[3:0], rec_bin};
      stage_channel <= {stage_channel[3:0], rec_channel};
    end
  end

  always_comb begin
    case (stage_channel[3])
      2'd0: field = mem_rdata[15:0];
      2'd1: field = mem_rdata[31:16];
      2'd2: field = mem_rdata[47:32];
      default: field = mem_rdata[63:48];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_next <= '0;
    end else begin
      field_next <= (field == 16'hffff) ? field : field + 16'd1;
    end
  end

  // host access in cycles the increments leave free
  logic        host_pending;
  logic        host_pending_write;
  logic [7:0]  host_pending_bin;
  logic        host_pending_half;
  logic [31:0] host_pending_wdata;
  logic        host_issue;
  logic [2:0]  host_read;
  logic        host_read_half;

  assign host_issue = host_pending & ~clear_busy & ~hold & ~stage[0] & ~stage[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_pending_write <= 1'b0;
      host_pending_bin <= '0;
      host_pending_half <= 1'b0;
      host_pending_wdata <= '0;
      host_read <= '0;
      host_read_half <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_ack <= 1'b0;
      if (host_req) begin
        host_pending <= 1'b1;
        host_pending_write <= host_write;
        host_pending_bin <= host_bin;
        host_pending_half <= host_half;
        host_pending_wdata <= host_wdata;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_read <= {host_read[1:0], host_issue & ~host_pending_write};
      if (host_issue) begin
        host_read_half <= host_pending_half;
      end
      if (host_issue && host_pending_write) begin
        host_ack <= 1'b1;
      end
      if (host_read[2]) begin
        host_ack <= 1'b1;
        host_rdata <= host_read_half ? mem_rdata[63:32] : mem_rdata[31:0];
      end
    end
  end

  // memory port: clear, then increments, then host
  always_comb begin
    mem_req = 1'b0;
    mem_write = 1'b0;
    mem_addr = host_pending_bin;
    mem_wdata = {2{host_pending_wdata}};
    mem_wmask = host_pending_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (clear_busy) begin
      mem_req = ~hold;
      mem_write = 1'b1;
      mem_addr = clear_addr;
      mem_wdata = '0;
      mem_wmask = '1;
    end else if (stage[0]) begin
      mem_req = 1'b1;
      mem_addr = stage_bin[0];
    end else if (stage[4]) begin
      mem_req = 1'b1;
      mem_write = 1'b1;
      mem_addr = stage_bin[4];
      mem_wdata = {4{field_next}};
      mem_wmask = 64'hffff << {stage_channel[4], 4'd0};
    end else if (host_issue) begin
      mem_req = 1'b1;
      mem_write = host_pending_write;
    end
  end

  // records leave a lane at most once per 16-cycle slot, so increments never overlap
  assert property (@(posedge clk) disable iff (!rst_n) stage[0] |-> stage[4:1] == '0);

endmodule
