module kpt_merge_tb;

  parameter int N = 4;
  parameter int BATCHES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hold = 1'b0;
  logic flush = 1'b0;
  logic [N-1:0] in_valid;
  logic [N-1:0] in_marker;
  logic [N-1:0][63:0] in_data;
  logic [N-1:0] in_ready;
  logic out_valid;
  logic out_marker;
  logic [63:0] out_data;
  logic out_ready;
  logic idle;

  kpt_merge #(.N(N)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .flush      (flush),
    .in_valid   (in_valid),
    .in_marker  (in_marker),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_marker (out_marker),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .idle       (idle)
  );

  always #4 clk = ~clk;

  // stimulus, per input a list of records and markers
  // the simulator mishandles push_back into an array of queues of size 3, so 4 are declared
  logic [63:0] item_data [4][$];
  logic item_marker [4][$];
  logic [63:0] expected [$];
  int batch_end [$];

  function automatic logic [9:0] key_of(input logic [63:0] record);
    return {record[3:0], record[63:58]};
  endfunction

  initial begin
    logic [63:0] batch [$];
    logic [63:0] record;
    logic [63:0] sorted [$];
    int count;
    for (int b = 0; b < BATCHES; b++) begin
      batch.delete();
      for (int i = 0; i < N; i++) begin
        count = $urandom_range(0, 4);
        sorted.delete();
        for (int k = 0; k < count; k++) begin
          record = {$urandom, $urandom};
          record[63:58] = 6'(i * 4 + k);
          record[3:0] = 4'($urandom_range(0, 15));
          sorted.push_back(record);
        end
        sorted.sort() with (key_of(item));
        for (int k = 0; k < sorted.size(); k++) begin
          item_data[i].push_back(sorted[k]);
          item_marker[i].push_back(1'b0);
          batch.push_back(sorted[k]);
        end
        item_data[i].push_back(64'h0);
        item_marker[i].push_back(1'b1);
      end
      batch.sort() with (key_of(item));
      for (int k = 0; k < batch.size(); k++) begin
        expected.push_back(batch[k]);
      end
      expected.push_back(64'hFFFF_FFFF_FFFF_FFFF);
    end
  end

  // drivers with random gaps
  for (genvar i = 0; i < N; i++) begin : g_drive
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[i] <= 1'b0;
        in_marker[i] <= 1'b0;
        in_data[i] <= '0;
      end else begin
        if (!in_valid[i] || in_ready[i]) begin
          if (in_valid[i]) begin
            void'(item_data[i].pop_front());
            void'(item_marker[i].pop_front());
          end
          if (item_data[i].size() > 0 && $urandom_range(0, 3) != 0) begin
            in_valid[i] <= 1'b1;
            in_marker[i] <= item_marker[i][0];
            in_data[i] <= item_data[i][0];
          end else begin
            in_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  // sink with stalls and hold pulses
  int received = 0;
  int errors = 0;
  int cycles = 0;
  logic held_valid;
  logic [64:0] held;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    out_ready <= ($urandom_range(0, 4) != 0);
    hold <= ($urandom_range(0, 19) == 0);
    held_valid <= out_valid & ~out_ready;
    held <= {out_marker, out_data};
    if (rst_n && held_valid && (!out_valid || held != {out_marker, out_data})) begin
      $error("output changed while stalled");
      errors <= errors + 1;
    end
    if (rst_n && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected output");
        errors <= errors + 1;
      end else begin
        if (out_marker != (expected[0] == 64'hFFFF_FFFF_FFFF_FFFF) || (!out_marker && out_data != expected[0])) begin
          $error("item %0d: got %b %h expected %h", received, out_marker, out_data, expected[0]);
          errors <= errors + 1;
        end
        void'(expected.pop_front());
      end
      received <= received + 1;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (expected.size() == 0 || cycles > BATCHES * 200);
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d items missing", expected.size());
      errors++;
    end
    if (!idle) begin
      $error("merge not idle at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS kpt_merge N=%0d items=%0d cycles=%0d", N, received, cycles);
    end else begin
      $display("FAIL kpt_merge N=%0d errors=%0d", N, errors);
    end
    $finish;
  end

endmodule
