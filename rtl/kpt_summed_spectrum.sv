module kpt_summed_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        flush,
  input  logic        inc_valid,
  input  logic [7:0]  inc_bin,
  input  logic        inc_pileup,
  output logic        inc_ready,
  input  logic        boundary,
  input  logic        cmd_valid,
  input  logic        cmd_swap,
  input  logic        cmd_clear,
  output logic        cmd_ack,
  input  logic        read_req,
  input  logic [8:0]  read_addr,
  output logic        read_ack,
  output logic [31:0] read_data,
  output logic        busy,
  output logic        active_bank,
  output logic        full_clear_busy,
  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_addr
);

  // increment queue
  logic [31:0][9:0] queue_entry;
  logic [4:0]       queue_head;
  logic [4:0]       queue_tail;
  logic [5:0]       queue_count;
  logic             push;
  logic             pop;
  logic [9:0]       head_entry;

  assign inc_ready  = (queue_count != 6'd32) & ~hold & ~flush;
  assign push       = inc_valid & inc_ready;
  assign head_entry = queue_entry[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 5'd0;
      queue_tail  <= 5'd0;
      queue_count <= 6'd0;
    end else if (flush) begin
      queue_head  <= 5'd0;
      queue_tail  <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 5'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 6'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_tail] <= {active_bank, inc_bin, inc_pileup};
    end
  end

  // commands
  logic       swap_pending;
  logic       clear_pending;
  logic       clearing;
  logic       full_clearing;
  logic [8:0] clear_addr;
  logic [1:0][5:0] outstanding;
  logic       draining;

  assign draining        = outstanding[~active_bank] != 6'd0;
  logic       settling;

  // status shows host commands only; host requests also wait for bist and the clear after it
  assign busy            = swap_pending | clear_pending | clearing | draining;
  assign settling        = busy | full_clearing | hold;
  assign full_clear_busy = full_clearing;

  // port schedule: write-back, full clear, host read, increment read, bank clear
  logic        write_back;
  logic        clear_full_now;
  logic        host_now;
  logic        clear_now;
  logic        host_in_flight;
  logic [4:1]  stage_valid;
  logic [4:1][8:0] stage_addr;
  logic [4:1]  stage_pileup;
  logic [63:0] operand;
  logic [63:0] updated;
  logic [63:0] sram_rdata;

  assign write_back     = stage_valid[4] & ~hold;
  assign clear_full_now = ~hold & ~write_back & full_clearing;
  assign host_now       = ~hold & ~write_back & ~full_clearing & read_req & ~settling & ~host_in_flight & ~read_ack;
  assign pop            = ~hold & ~flush & ~write_back & ~full_clearing & ~host_now & (queue_count != 6'd0);
  assign clear_now      = ~hold & ~write_back & ~full_clearing & ~host_now & ~pop & clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank   <= 1'b0;
      swap_pending  <= 1'b0;
      clear_pending <= 1'b0;
      clearing      <= 1'b0;
      full_clearing <= 1'b1;
      clear_addr    <= 9'd0;
      cmd_ack       <= 1'b0;
    end else if (flush) begin
      active_bank   <= 1'b0;
      swap_pending  <= 1'b0;
      clear_pending <= 1'b0;
      clearing      <= 1'b0;
      full_clearing <= 1'b1;
      clear_addr    <= 9'd0;
      cmd_ack       <= 1'b0;
    end else begin
      cmd_ack <= 1'b0;
      if (cmd_valid && !settling && !cmd_ack) begin
        cmd_ack       <= 1'b1;
        swap_pending  <= cmd_swap;
        clear_pending <= cmd_clear;
      end
      if (boundary && swap_pending) begin
        active_bank  <= ~active_bank;
        swap_pending <= 1'b0;
      end
      if (clear_pending && !swap_pending && !draining) begin
        clear_pending <= 1'b0;
        clearing      <= 1'b1;
        clear_addr    <= 9'd0;
      end
      if (clear_full_now || clear_now) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_full_now && clear_addr == 9'd511) begin
          full_clearing <= 1'b0;
        end
        if (clear_now && clear_addr[7:0] == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // increments not yet written, per bank, so a swap completes once the old bank is settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (push && active_bank == bank[0] && !(stage_valid[4] && stage_addr[4][8] == bank[0])) begin
          outstanding[bank] <= outstanding[bank] + 6'd1;
        end else if (stage_valid[4] && stage_addr[4][8] == bank[0] && !(push && active_bank == bank[0])) begin
          outstanding[bank] <= outstanding[bank] - 6'd1;
        end
      end
    end
  end

  // read-modify-write pipeline: read in stage 0, data in stage 3, write-back in stage 4
  logic        match_next;
  logic        match_last;
  logic        match_older;
  logic        last_valid;
  logic [8:0]  last_addr;
  logic [63:0] last_value;
  logic [63:0] older_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 4'd0;
      stage_addr   <= '0;
      stage_pileup <= 4'd0;
      last_valid   <= 1'b0;
      last_addr    <= 9'd0;
      match_next   <= 1'b0;
      match_last   <= 1'b0;
      match_older  <= 1'b0;
    end else if (flush) begin
      stage_valid <= 4'd0;
      last_valid  <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[3:1], pop};
      stage_addr   <= {stage_addr[3:1], head_entry[9:1]};
      stage_pileup <= {stage_pileup[3:1], head_entry[0]};
      last_valid   <= stage_valid[4];
      last_addr    <= stage_addr[4];
      match_next   <= stage_valid[3] & (stage_addr[3] == stage_addr[2]);
      match_last   <= stage_valid[4] & (stage_addr[4] == stage_addr[2]);
      match_older  <= last_valid & (last_addr == stage_addr[2]);
    end
  end

  // same-bin forwarding from the three increments whose writes the read did not see
  always_ff @(posedge clk) begin
    last_value  <= updated;
    older_value <= last_value;
    if (match_next) begin
      operand <= updated;
    end else if (match_last) begin
      operand <= last_value;
    end else if (match_older) begin
      operand <= older_value;
    end else begin
      operand <= sram_rdata;
    end
  end

  // saturating counts: all events in the low half, events without pileup in the high half
  logic [31:0] all_plus;
  logic        all_full;
  logic [31:0] clean_plus;
  logic        clean_full;

  kpt_incrementer #(.WIDTH(32)) u_all_increment (
    .value    (operand[31:0]),
    .sum      (all_plus),
    .all_ones (all_full)
  );

  kpt_incrementer #(.WIDTH(32)) u_clean_increment (
    .value    (operand[63:32]),
    .sum      (clean_plus),
    .all_ones (clean_full)
  );

  assign updated[31:0]  = all_full ? operand[31:0] : all_plus;
  assign updated[63:32] = (clean_full || stage_pileup[4]) ? operand[63:32] : clean_plus;

  // host reads of the inactive bank
  logic [3:1] host_stage;
  logic [3:1] host_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage     <= 3'd0;
      host_half      <= 3'd0;
      host_in_flight <= 1'b0;
      read_ack       <= 1'b0;
      read_data      <= 32'd0;
    end else begin
      host_stage <= {host_stage[2:1], host_now};
      host_half  <= {host_half[2:1], read_addr[0]};
      read_ack   <= host_stage[3];
      if (host_now) begin
        host_in_flight <= 1'b1;
      end else if (host_stage[3]) begin
        host_in_flight <= 1'b0;
      end
      if (host_stage[3]) begin
        read_data <= host_half[3] ? sram_rdata[63:32] : sram_rdata[31:0];
      end
    end
  end

  // macro port
  logic        sram_req;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;

  assign sram_req   = write_back | clear_full_now | host_now | pop | clear_now;
  assign sram_write = write_back | clear_full_now | clear_now;
  assign sram_wdata = write_back ? updated : 64'd0;

  always_comb begin
    if (write_back) begin
      sram_addr = stage_addr[4];
    end else if (clear_full_now) begin
      sram_addr = clear_addr;
    end else if (host_now) begin
      sram_addr = {~active_bank, read_addr[8:1]};
    end else if (pop) begin
      sram_addr = head_entry[9:1];
    end else begin
      sram_addr = {~active_bank, clear_addr[7:0]};
    end
  end

  logic        engine_en;
  logic        engine_men;
  logic        engine_wen;
  logic        engine_ren;
  logic [8:0]  engine_addr;
  logic [63:0] engine_din;
  logic [63:0] engine_bm;

  kpt_sram #(.DEPTH(512)) u_sram (
    .clk       (clk),
    .hold      (hold),
    .req       (sram_req),
    .write     (sram_write),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (sram_rdata),
    .bist_en   (engine_en),
    .bist_men  (engine_men),
    .bist_wen  (engine_wen),
    .bist_ren  (engine_ren),
    .bist_addr (engine_addr),
    .bist_din  (engine_din),
    .bist_bm   (engine_bm)
  );

  kpt_bist_engine #(.DEPTH(512)) u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (bist_run),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_addr (bist_fail_addr),
    .bist_en   (engine_en),
    .bist_men  (engine_men),
    .bist_wen  (engine_wen),
    .bist_ren  (engine_ren),
    .bist_addr (engine_addr),
    .bist_din  (engine_din),
    .bist_bm   (engine_bm),
    .rdata     (sram_rdata)
  );

endmodule
