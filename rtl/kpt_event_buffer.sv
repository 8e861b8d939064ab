module kpt_event_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             withdraw,
  input  logic             hold,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  output logic [63:0]      event_data,
  output logic             event_valid,
  input  logic             event_ready,
  output logic [10:0]      level,
  input  logic [3:0]       drop_clear,
  output logic [3:0][31:0] drop_count,
  input  logic             bist_run,
  output logic [1:0]       bist_done,
  output logic [1:0]       bist_fail,
  output logic [1:0][8:0]  bist_fail_addr
);

  localparam int OUT_DEPTH = 5;

  // input stage
  logic        record_valid;
  logic [63:0] record_data;
  logic [1:0]  record_part;
  logic [1:0]  part_of_channel;

  always_comb begin
    if (in_data[63:58] >= 6'd36) begin
      part_of_channel = 2'd3;
    end else if (in_data[63:58] >= 6'd24) begin
      part_of_channel = 2'd2;
    end else if (in_data[63:58] >= 6'd12) begin
      part_of_channel = 2'd1;
    end else begin
      part_of_channel = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_data  <= 64'd0;
      record_part  <= 2'd0;
    end else begin
      record_valid <= in_valid & ~hold & ~flush;
      record_data  <= in_data;
      record_part  <= part_of_channel;
    end
  end

  // pointers and fill; bit 10 is the wrap bit, bit 0 picks the macro
  logic [10:0] write_pointer;
  logic [10:0] write_pointer_next;
  logic [10:0] read_pointer;
  logic [10:0] read_pointer_next;
  logic [10:0] stored;
  logic [10:0] stored_up;
  logic [10:0] stored_down;
  logic        full;
  logic        accept;
  logic        drop;
  logic        read_issue;

  assign full   = stored[10];
  assign accept = record_valid & ~full & ~hold;
  assign drop   = record_valid & full & ~hold;

  kpt_incrementer #(.WIDTH(11)) u_write_pointer_increment (
    .value    (write_pointer),
    .sum      (write_pointer_next),
    .all_ones ()
  );

  kpt_incrementer #(.WIDTH(11)) u_read_pointer_increment (
    .value    (read_pointer),
    .sum      (read_pointer_next),
    .all_ones ()
  );

  kpt_incrementer #(.WIDTH(11)) u_stored_increment (
    .value    (stored),
    .sum      (stored_up),
    .all_ones ()
  );

  logic [10:0] stored_inverted_up;

  kpt_incrementer #(.WIDTH(11)) u_stored_decrement (
    .value    (~stored),
    .sum      (stored_inverted_up),
    .all_ones ()
  );

  assign stored_down = ~stored_inverted_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer  <= 11'd0;
      stored        <= 11'd0;
    end else if (flush) begin
      write_pointer <= 11'd0;
      read_pointer  <= 11'd0;
      stored        <= 11'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer_next;
      end
      if (read_issue) begin
        read_pointer <= read_pointer_next;
      end
      if (accept && !read_issue) begin
        stored <= stored_up;
      end else if (read_issue && !accept) begin
        stored <= stored_down;
      end
    end
  end

  // one pending write per macro; a read takes the macro first and the write goes a cycle later
  logic [1:0]             pending_valid;
  logic [1:0][10:0]       pending_pointer;
  logic [1:0][63:0]       pending_data;
  logic [1:0]             macro_read;
  logic [1:0]             macro_write;
  logic [1:0]             macro_req;
  logic [1:0][63:0]       macro_rdata;
  logic                   head_pending;

  assign head_pending = pending_valid[read_pointer[0]] & (pending_pointer[read_pointer[0]] == read_pointer);

  for (genvar macro = 0; macro < 2; macro++) begin : g_port
    assign macro_read[macro]  = read_issue & (read_pointer[0] == macro[0]);
    assign macro_write[macro] = pending_valid[macro] & ~macro_read[macro] & ~hold;
    assign macro_req[macro]   = macro_read[macro] | macro_write[macro];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid   <= 2'd0;
      pending_pointer <= '0;
    end else if (flush) begin
      pending_valid <= 2'd0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (accept && write_pointer[0] == macro[0]) begin
          pending_valid[macro]   <= 1'b1;
          pending_pointer[macro] <= write_pointer;
        end else if (macro_write[macro]) begin
          pending_valid[macro] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (accept && write_pointer[0] == macro[0]) begin
        pending_data[macro] <= record_data;
      end
    end
  end

  // bist engines and macros
  logic [1:0]       engine_en;
  logic [1:0]       engine_men;
  logic [1:0]       engine_wen;
  logic [1:0]       engine_ren;
  logic [1:0][8:0]  engine_addr;
  logic [1:0][63:0] engine_din;
  logic [1:0][63:0] engine_bm;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    kpt_sram #(.DEPTH(512)) u_sram (
      .clk       (clk),
      .hold      (hold),
      .req       (macro_req[macro]),
      .write     (macro_write[macro]),
      .addr      (macro_read[macro] ? read_pointer[9:1] : pending_pointer[macro][9:1]),
      .wdata     (pending_data[macro]),
      .wmask     ({64{1'b1}}),
      .rdata     (macro_rdata[macro]),
      .bist_en   (engine_en[macro]),
      .bist_men  (engine_men[macro]),
      .bist_wen  (engine_wen[macro]),
      .bist_ren  (engine_ren[macro]),
      .bist_addr (engine_addr[macro]),
      .bist_din  (engine_din[macro]),
      .bist_bm   (engine_bm[macro])
    );

    kpt_bist_engine #(.DEPTH(512)) u_bist (
      .clk       (clk),
      .rst_n     (rst_n),
      .run       (bist_run),
      .done      (bist_done[macro]),
      .fail      (bist_fail[macro]),
      .fail_addr (bist_fail_addr[macro]),
      .bist_en   (engine_en[macro]),
      .bist_men  (engine_men[macro]),
      .bist_wen  (engine_wen[macro]),
      .bist_ren  (engine_ren[macro]),
      .bist_addr (engine_addr[macro]),
      .bist_din  (engine_din[macro]),
      .bist_bm   (engine_bm[macro]),
      .rdata     (macro_rdata[macro])
    );
  end

  // read pipeline into the output queue, with room reserved for every read in flight
  logic [2:0]                  read_stage;
  logic [2:0]                  read_macro;
  logic [2:0]                  in_flight;
  logic [2:0]                  queue_count;
  logic [OUT_DEPTH-1:0][63:0]  queue_data;
  logic [2:0]                  queue_head;
  logic [2:0]                  queue_tail;
  logic                        queue_push;
  logic                        queue_pop;
  logic                        out_load;

  assign in_flight  = 3'(read_stage[0]) + 3'(read_stage[1]) + 3'(read_stage[2]);
  assign read_issue = ~hold & ~flush & (stored != 11'd0) & ~head_pending & ((in_flight + queue_count) < 3'(OUT_DEPTH));
  assign queue_push = read_stage[2];
  assign out_load   = ~event_valid | event_ready;
  assign queue_pop  = out_load & (queue_count != 3'd0) & ~hold & ~withdraw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage  <= 3'd0;
      read_macro  <= 3'd0;
      queue_count <= 3'd0;
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
    end else if (flush) begin
      read_stage  <= 3'd0;
      queue_count <= 3'd0;
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      read_macro <= {read_macro[1:0], read_pointer[0]};
      if (queue_push) begin
        queue_tail <= (queue_tail == 3'(OUT_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(OUT_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= macro_rdata[read_macro[2]];
    end
  end

  // head of the queue; pointers past the last entry select nothing
  logic [63:0] head_data;

  always_comb begin
    head_data = 64'd0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (queue_head == 3'(i)) begin
        head_data = queue_data[i];
      end
    end
  end

  // north edge registers; a bist start withdraws the event on offer in the cycle before the hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_data  <= 64'd0;
    end else if (withdraw || hold || flush) begin
      event_valid <= 1'b0;
    end else if (out_load) begin
      event_valid <= queue_count != 3'd0;
      if (queue_count != 3'd0) begin
        event_data <= head_data;
      end
    end
  end

  // records held in the buffer, from the input stage to the port
  logic        level_up;
  logic        level_down;
  logic [10:0] level_plus;
  logic [10:0] level_inverted_plus;

  assign level_up   = accept;
  assign level_down = event_valid & event_ready;

  kpt_incrementer #(.WIDTH(11)) u_level_increment (
    .value    (level),
    .sum      (level_plus),
    .all_ones ()
  );

  kpt_incrementer #(.WIDTH(11)) u_level_decrement (
    .value    (~level),
    .sum      (level_inverted_plus),
    .all_ones ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 11'd0;
    end else if (flush) begin
      level <= 11'd0;
    end else if (level_up && !level_down) begin
      level <= level_plus;
    end else if (level_down && !level_up) begin
      level <= ~level_inverted_plus;
    end
  end

  // drop counters, saturating; drop and clear are both taken a cycle late, so a clear still wins over a drop of its own cycle
  logic        drop_seen;
  logic [1:0]  drop_part;
  logic [3:0]  clear_seen;
  logic [31:0] drop_selected;
  logic [31:0] drop_plus;
  logic        drop_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen  <= 1'b0;
      drop_part  <= 2'd0;
      clear_seen <= 4'd0;
    end else begin
      drop_seen  <= drop;
      drop_part  <= record_part;
      clear_seen <= drop_clear;
    end
  end

  assign drop_selected = drop_count[drop_part];

  kpt_incrementer #(.WIDTH(32)) u_drop_increment (
    .value    (drop_selected),
    .sum      (drop_plus),
    .all_ones (drop_saturated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (clear_seen[part]) begin
          drop_count[part] <= 32'd0;
        end else if (drop_seen && drop_part == part[1:0] && !drop_saturated) begin
          drop_count[part] <= drop_plus;
        end
      end
    end
  end

  // the macro's pending write has always left before the next record for it arrives
  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      assert (!pending_valid[write_pointer[0]] || macro_write[write_pointer[0]]);
    end
  end

endmodule
