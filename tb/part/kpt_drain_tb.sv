module kpt_drain_tb;

  parameter int LANES = 3;
  parameter int PERIODS = 400;

  localparam int BUFFERS = (LANES == 3) ? 3 : 2;
  localparam int DEADLINE = 64 * (BUFFERS - 1) + 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // period timing as the partition sees it
  logic [5:0]  phase;
  logic [35:0] period;
  logic        rec_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      period <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (phase == 6'd63) begin
        period <= period + 1'b1;
      end
    end
  end

  assign rec_end = (phase == 6'd9);

  // every channel of every partition releases in the same period, every
  // +gap periods (2, the peak), channel k of each lane at phase 16k + 12
  int gap;
  int fraction_mode;
  logic releasing;
  logic [3:0][LANES-1:0] rec_valid;
  logic [3:0][LANES-1:0][23:0] rec_data;
  logic [3:0][LANES-1:0][3:0] fraction;

  assign releasing = (phase[3:0] == 4'd12) && (period >= 36'd2) && (period < 36'(PERIODS)) && (period % 36'(gap) == 36'd0);

  // +fraction=0 gives every record fraction 0, so the merge takes the
  // partitions one after another, 1 sends partition 3 first, 2 is random
  always_ff @(posedge clk) begin
    if (phase[3:0] == 4'd11) begin
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < LANES; l++) begin
          case (fraction_mode)
            0: fraction[p][l] <= 4'd0;
            1: fraction[p][l] <= 4'(5 * (3 - p));
            default: fraction[p][l] <= 4'($urandom_range(0, 15));
          endcase
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LANES; l++) begin
        rec_valid[p][l] = releasing;
        rec_data[p][l] = {phase[5:4], 1'b0, 1'b0, 16'(1000 * p + 100 * l + phase[5:4]), fraction[p][l]};
      end
    end
  end

  // four sorters, the partition's record port and the top's record ports and merge
  logic [3:0]        batch_valid;
  logic [3:0]        batch_marker;
  logic [3:0][63:0]  batch_data;
  logic [3:0]        batch_ready;
  logic [3:0]        port_valid;
  logic [3:0]        port_marker;
  logic [3:0][63:0]  port_data;
  logic [3:0]        port_ready;
  logic [3:0]        merge_valid;
  logic [3:0]        merge_marker;
  logic [3:0][63:0]  merge_data;
  logic [3:0]        merge_ready;
  logic              out_valid;
  logic              out_marker;
  logic [63:0]       out_data;
  logic              out_ready;
  logic              merge_idle;

  for (genvar p = 0; p < 4; p++) begin : g_part
    kpt_batch_sorter #(.LANES(LANES)) u_sorter (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (1'b0),
      .scan_en        (1'b0),
      .rec_valid      (rec_valid[p]),
      .rec_data       (rec_data[p]),
      .rec_end        (rec_end),
      .release_period (period),
      .out_valid      (batch_valid[p]),
      .out_marker     (batch_marker[p]),
      .out_data       (batch_data[p]),
      .out_ready      (batch_ready[p]),
      .idle           ()
    );

    // the partition's record port: one offer a cycle, repeated if the
    // registered ready shows that it was not taken
    typedef enum logic [1:0] {
      PORT_EMPTY,
      PORT_OFFER,
      PORT_CHECK
    } port_t;

    port_t port;
    logic  port_load;
    logic  ready_q;

    assign port_load = batch_valid[p] && ((port == PORT_EMPTY) || (port == PORT_CHECK && ready_q));
    assign batch_ready[p] = port_load;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port <= PORT_EMPTY;
        ready_q <= 1'b0;
        port_valid[p] <= 1'b0;
        port_marker[p] <= 1'b0;
        port_data[p] <= '0;
      end else begin
        ready_q <= port_ready[p];
        port_valid[p] <= 1'b0;
        case (port)
          PORT_OFFER: begin
            port <= PORT_CHECK;
          end
          PORT_CHECK: begin
            if (!ready_q) begin
              port <= PORT_OFFER;
              port_valid[p] <= 1'b1;
            end else if (!port_load) begin
              port <= PORT_EMPTY;
            end
          end
          default: begin
          end
        endcase
        if (port_load) begin
          port <= PORT_OFFER;
          port_valid[p] <= 1'b1;
          port_marker[p] <= batch_marker[p];
          port_data[p] <= batch_data[p];
        end
      end
    end

    kpt_record_port #(.CHANNEL_BASE(6'(12 * p))) u_record_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .flush         (1'b0),
      .record_data   (port_data[p]),
      .record_marker (port_marker[p]),
      .record_valid  (port_valid[p]),
      .record_ready  (port_ready[p]),
      .out_data      (merge_data[p]),
      .out_marker    (merge_marker[p]),
      .out_valid     (merge_valid[p]),
      .out_ready     (merge_ready[p]),
      .empty         ()
    );
  end

  kpt_merge #(.N(4)) u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (1'b0),
    .flush      (1'b0),
    .in_valid   (merge_valid),
    .in_marker  (merge_marker),
    .in_data    (merge_data),
    .in_ready   (merge_ready),
    .out_valid  (out_valid),
    .out_marker (out_marker),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .idle       (merge_idle)
  );

  // summed spectrum queue of 32 increments, one taken every other cycle
  int  queued;
  logic serve;

  assign out_ready = out_marker | (queued != 32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 0;
      serve <= 1'b0;
    end else begin
      serve <= ~serve;
      queued <= queued + ((out_valid && out_ready && !out_marker) ? 1 : 0) - ((serve && queued > 0) ? 1 : 0);
    end
  end

  // expected batches in merge order, fraction then global channel
  logic [64:0] expected [$];
  logic [63:0] batch [$];

  function automatic logic [9:0] key_of(input logic [63:0] record);
    return {record[3:0], record[63:58]};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < LANES; l++) begin
          if (rec_valid[p][l]) begin
            batch.push_back({6'(12 * p + 4 * l) + 6'(rec_data[p][l][23:22]), 2'b00, rec_data[p][l][19:4], period, rec_data[p][l][3:0]});
          end
        end
      end
      if (rec_end) begin
        batch.sort() with (key_of(item));
        foreach (batch[i]) begin
          expected.push_back({1'b0, batch[i]});
        end
        expected.push_back({1'b1, 64'h0});
        batch.delete();
      end
    end
  end

  // each sorter's end marker against the close of its batch
  int closes [4][$];
  int cycle = 0;
  int worst = 0;
  int worst_part = 0;
  int errors = 0;
  int records = 0;
  int batches = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (rec_end) begin
          closes[p].push_back(cycle);
        end
        if (batch_valid[p] && batch_ready[p] && batch_marker[p]) begin
          if (cycle - closes[p][0] > worst) begin
            worst = cycle - closes[p][0];
            worst_part = p;
          end
          if (cycle - closes[p][0] > DEADLINE) begin
            $error("partition %0d: batch closed in cycle %0d left in cycle %0d, past %0d cycles", p, closes[p][0], cycle, DEADLINE);
            errors++;
          end
          void'(closes[p].pop_front());
        end
      end
    end
    cycle++;
  end

  // merged stream
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected output %b %h", out_marker, out_data);
        errors++;
      end else begin
        if (out_marker != expected[0][64] || (!out_marker && out_data != expected[0][63:0])) begin
          $error("item %0d: got %b %h expected %h", records + batches, out_marker, out_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      if (out_marker) begin
        batches++;
      end else begin
        records++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 2;
    end
    if (!$value$plusargs("fraction=%d", fraction_mode)) begin
      fraction_mode = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (period == 36'(PERIODS + 4));
    if (expected.size() != 0) begin
      $error("%0d items missing", expected.size());
      errors++;
    end
    if (!merge_idle) begin
      $error("merge not idle at the end");
      errors++;
    end
    $display("worst drain %0d cycles (partition %0d), deadline %0d, %0d records in %0d batches",
             worst, worst_part, DEADLINE, records, batches);
    if (errors == 0) begin
      $display("PASS kpt_drain LANES=%0d gap=%0d fraction=%0d", LANES, gap, fraction_mode);
    end else begin
      $display("FAIL kpt_drain LANES=%0d gap=%0d fraction=%0d errors=%0d", LANES, gap, fraction_mode, errors);
    end
    $finish;
  end

endmodule
