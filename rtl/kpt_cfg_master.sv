module kpt_cfg_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,
  input  logic             host_req,
  input  logic             host_write,
  input  logic [3:0]       host_target,
  input  logic [11:0]      host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_done,
  output logic [31:0]      host_rdata,
  input  logic             poll_start,
  input  logic             poll_results,
  output logic             poll_busy,
  output logic             part_fail,
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][11:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [11:0] PART_STATUS = 12'h001;
  localparam logic [11:0] BIST_RESULT = 12'h008;
  localparam logic [2:0]  STATUS_STEP = 3'd6;

  logic [3:0]       ack_in;
  logic [3:0][31:0] rdata_in;
  logic             busy;
  logic             serving_host;
  logic             poll_stale;
  logic             poll_with_results;
  logic [3:0]       pending;
  logic [3:0]       pending_next;
  logic [31:0]      reply;
  logic [31:0]      reply_next;
  logic [1:0]       poll_part;
  logic [2:0]       poll_step;
  logic             issue_host;
  logic             issue_poll;
  logic [3:0]       issue_target;
  logic [11:0]      issue_addr;
  logic             finish;

  // top side registers of the partitions' replies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_in   <= 4'd0;
      rdata_in <= '0;
    end else begin
      ack_in   <= cfg_ack;
      rdata_in <= cfg_rdata;
    end
  end

  // arbitration, host first
  assign issue_host   = ready & ~busy & host_req & ~host_done;
  assign issue_poll   = ready & ~busy & ~host_req & poll_busy;
  assign issue_target = issue_host ? host_target : (4'b0001 << poll_part);
  assign issue_addr   = issue_host ? host_addr : ((poll_step == STATUS_STEP) ? PART_STATUS : BIST_RESULT + 12'(poll_step));

  // request registers, one copy per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
      cfg_write <= 4'd0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= 4'd0;
      if (issue_host || issue_poll) begin
        for (int part = 0; part < 4; part++) begin
          cfg_valid[part] <= issue_target[part];
          cfg_write[part] <= issue_host & host_write;
          cfg_addr[part]  <= issue_addr;
          cfg_wdata[part] <= host_wdata;
        end
      end
    end
  end

  // collect one ack from every partition addressed
  always_comb begin
    pending_next = pending & ~ack_in;
    reply_next   = reply;
    for (int part = 0; part < 4; part++) begin
      if (pending[part] && ack_in[part]) begin
        reply_next = reply_next | rdata_in[part];
      end
    end
  end

  assign finish = busy & (pending_next == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      serving_host <= 1'b0;
      pending      <= 4'd0;
      reply        <= 32'd0;
      host_done    <= 1'b0;
      host_rdata   <= 32'd0;
    end else begin
      host_done <= 1'b0;
      if (issue_host || issue_poll) begin
        busy         <= 1'b1;
        serving_host <= issue_host;
        pending      <= issue_target;
        reply        <= 32'd0;
      end else if (finish) begin
        busy    <= 1'b0;
        pending <= 4'd0;
        if (serving_host) begin
          host_done  <= 1'b1;
          host_rdata <= reply_next;
        end
      end else begin
        pending <= pending_next;
        reply   <= reply_next;
      end
    end
  end

  // background reads: lane results after bist, then spectrum clear status of each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_busy  <= 1'b1;
      poll_stale <= 1'b0;
      poll_part  <= 2'd0;
      poll_step  <= STATUS_STEP;
      part_fail  <= 1'b0;
      poll_with_results <= 1'b0;
    end else if (poll_start) begin
      poll_busy  <= 1'b1;
      poll_with_results <= poll_results;
      poll_stale <= busy & ~serving_host;
      poll_part  <= 2'd0;
      poll_step  <= poll_results ? 3'd0 : STATUS_STEP;
      if (poll_results) begin
        part_fail <= 1'b0;
      end
    end else if (finish && !serving_host) begin
      if (poll_stale) begin
        poll_stale <= 1'b0;
      end else if (poll_step != STATUS_STEP) begin
        part_fail <= part_fail | reply_next[30];
        poll_step <= poll_step + 3'd1;
      end else if (!reply_next[1]) begin
        poll_part <= poll_part + 2'd1;
        if (poll_part == 2'd3) begin
          poll_busy <= 1'b0;
        end
        if (poll_with_results) begin
          poll_step <= 3'd0;
        end
      end
    end
  end

endmodule
