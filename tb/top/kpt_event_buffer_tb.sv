`timescale 1ns / 1ps

module kpt_event_buffer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4ns clk = ~clk;

  logic             withdraw = 1'b0;
  logic             hold = 1'b0;
  logic             flush = 1'b0;
  logic             in_valid = 1'b0;
  logic [63:0]      in_data = '0;
  logic [63:0]      event_data;
  logic             event_valid;
  logic             event_ready = 1'b0;
  logic [10:0]      level;
  logic [3:0]       drop_clear = '0;
  logic [3:0][31:0] drop_count;
  logic             bist_run = 1'b0;
  logic [1:0]       bist_done;
  logic [1:0]       bist_fail;
  logic [1:0][8:0]  bist_fail_addr;

  kpt_event_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .withdraw       (withdraw),
    .hold           (hold),
    .flush          (flush),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .event_data     (event_data),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .level          (level),
    .drop_clear     (drop_clear),
    .drop_count     (drop_count),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  logic [63:0] sent [$];
  int          skipped [4];
  int          received = 0;
  int          errors = 0;
  int unsigned serial = 0;
  logic        checking = 1'b1;

  function automatic int part_of(input logic [63:0] record);
    return int'(record[63:58]) / 12;
  endfunction

  // the output is the input in order, minus records dropped while full
  always @(posedge clk) begin
    if (rst_n && event_valid && event_ready && checking) begin
      received++;
      while (sent.size() > 0 && sent[0] != event_data) begin
        skipped[part_of(sent[0])]++;
        void'(sent.pop_front());
      end
      if (sent.size() == 0) begin
        $error("event %h was never sent or left out of order", event_data);
        errors++;
      end else begin
        void'(sent.pop_front());
      end
    end
    if (event_valid && hold) begin
      $error("event offered during hold");
      errors++;
    end
  end

  task automatic offer(input int cycles, input int percent_valid, input int percent_ready);
    for (int i = 0; i < cycles; i++) begin
      logic [63:0] record;
      serial++;
      record   = {6'($urandom % 48), 26'd0, serial};
      in_valid <= ($urandom % 100) < percent_valid;
      in_data  <= record;
      event_ready <= ($urandom % 100) < percent_ready;
      @(posedge clk);
      if (in_valid) begin
        sent.push_back(in_data);
      end
    end
    in_valid <= 1'b0;
  endtask

  task automatic drain();
    event_ready <= 1'b1;
    while (level != 0 || event_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // after a drain every record still listed was dropped
  task automatic check_drops(input string what);
    while (sent.size() > 0) begin
      skipped[part_of(sent[0])]++;
      void'(sent.pop_front());
    end
    for (int part = 0; part < 4; part++) begin
      if (drop_count[part] != 32'(skipped[part])) begin
        $error("%s: partition %0d dropped %0d, counted %0d", what, part, skipped[part], drop_count[part]);
        errors++;
      end
    end
  endtask

  initial begin
    int start_count;
    int window;

    #50ns;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // random traffic, nothing dropped
    offer(5000, 40, 60);
    drain();
    check_drops("random");

    // one write and one read every cycle, sustained
    event_ready <= 1'b1;
    start_count = received;
    offer(3000, 100, 100);
    window = received - start_count;
    drain();
    if (window < 2990) begin
      $error("sustained rate: %0d events in 3000 cycles", window);
      errors++;
    end
    $display("sustained: %0d events in 3000 cycles", window);

    // fill with ready low, then overflow and drop
    offer(1100, 100, 0);
    offer(300, 100, 0);
    if (level != 11'd1030) begin
      $error("level %0d when full", level);
      errors++;
    end
    drain();
    check_drops("overflow");
    $display("dropped: %0d %0d %0d %0d", drop_count[0], drop_count[1], drop_count[2], drop_count[3]);

    // a drop count write clears it
    drop_clear <= 4'b0101;
    @(posedge clk);
    drop_clear <= 4'b0000;
    skipped[0] = 0;
    skipped[2] = 0;
    repeat (3) @(posedge clk);
    check_drops("cleared");

    // bist hold in mid-traffic: the offer is withdrawn and the buffer emptied by the flush
    offer(200, 80, 10);
    checking = 1'b0;
    withdraw <= 1'b1;
    @(posedge clk);
    withdraw <= 1'b0;
    hold     <= 1'b1;
    repeat (3) @(posedge clk);
    bist_run <= 1'b1;
    @(posedge clk);
    while (bist_done != 2'b11) begin
      @(posedge clk);
    end
    bist_run <= 1'b0;
    if (bist_fail != 2'b00) begin
      $error("bist fail %b", bist_fail);
      errors++;
    end
    repeat (3) @(posedge clk);
    hold  <= 1'b0;
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    @(posedge clk);
    if (level != 0 || event_valid) begin
      $error("buffer not empty after flush");
      errors++;
    end
    sent.delete();
    checking = 1'b1;
    offer(2000, 50, 50);
    drain();
    check_drops("after bist");

    $display("event buffer: %0d events, %0d errors", received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
