`timescale 1ns / 1ps

module kpt_top_unit_tb;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  always #4ns clk = ~clk;
  always #20ns ctrl_clk = ~ctrl_clk;

  logic [3:0][17:0] sample_data = '0;
  logic [3:0]       sample_valid = '0;
  logic [3:0]       sample_ready;
  logic [65:0]      raw_in = '0;
  logic [65:0]      raw_out;
  logic [63:0]      event_data;
  logic             event_valid;
  logic             event_ready = 1'b1;
  logic             time_sync = 1'b0;
  logic             reg_req = 1'b0;
  logic             reg_ack;
  logic             reg_write = 1'b0;
  logic [15:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic [31:0]      reg_rdata;
  logic [15:0]      scan_out;
  int               errors = 0;

  kpt_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .sample0_data  (sample_data[0]),
    .sample0_valid (sample_valid[0]),
    .sample0_ready (sample_ready[0]),
    .sample1_data  (sample_data[1]),
    .sample1_valid (sample_valid[1]),
    .sample1_ready (sample_ready[1]),
    .sample2_data  (sample_data[2]),
    .sample2_valid (sample_valid[2]),
    .sample2_ready (sample_ready[2]),
    .sample3_data  (sample_data[3]),
    .sample3_valid (sample_valid[3]),
    .sample3_ready (sample_ready[3]),
    .raw_in        (raw_in),
    .raw_out       (raw_out),
    .event_data    (event_data),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .time_sync     (time_sync),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  task automatic host(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int guard;
    @(posedge ctrl_clk);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    guard = 0;
    while (!reg_ack && guard < 20000) begin
      @(posedge ctrl_clk);
      guard++;
    end
    if (!reg_ack) begin
      $error("no acknowledge for %h", addr);
      errors++;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(posedge ctrl_clk);
    while (reg_ack) begin
      @(posedge ctrl_clk);
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host(1'b0, addr, 32'd0, value);
    if ((value & mask) !== expected) begin
      $error("%s: %h read %h, expected %h under mask %h", what, addr, value, expected, mask);
      errors++;
    end
  endtask

  function automatic logic [31:0] status_wait_mask(input int bit_index);
    return 32'd1 << bit_index;
  endfunction

  task automatic wait_status_low(input int bit_index, output int polls);
    logic [31:0] value;
    polls = 0;
    do begin
      host(1'b0, 16'h0002, 32'd0, value);
      polls++;
    end while (value[bit_index] && polls < 2000);
    if (value[bit_index]) begin
      $error("status bit %0d stuck", bit_index);
      errors++;
    end
  endtask

  // raw bus: exactly two cycles
  logic [65:0] raw_history [2];
  logic        raw_primed = 1'b0;
  int          raw_cycles = 0;

  always @(posedge clk) begin
    raw_in         <= {$urandom, $urandom, 2'($urandom)};
    raw_history[1] <= raw_history[0];
    raw_history[0] <= raw_in;
    raw_cycles     <= raw_cycles + 1;
    if (raw_cycles > 4 && raw_out !== raw_history[1]) begin
      $error("raw_out %h, expected %h", raw_out, raw_history[1]);
      errors++;
    end
  end

  // state memory accesses of partition 1, lane 0 that wait across a phase restart
  wire host_issue    = dut.u_part1.g_lane[0].u_lane.u_core.host_issue;
  wire host_waiting  = dut.u_part1.g_lane[0].u_lane.u_core.host_req || dut.u_part1.g_lane[0].u_lane.u_core.host_pending;
  wire lane_in_order = dut.u_part1.g_lane[0].u_lane.u_core.in_order;
  int  restarted_waits = 0;
  bit  restart_in_wait = 1'b0;

  always @(negedge clk) begin
    if (host_issue) begin
      restarted_waits += int'(restart_in_wait);
      restart_in_wait = 1'b0;
    end else if (host_waiting && !lane_in_order) begin
      restart_in_wait = 1'b1;
    end
  end

  // one-cycle time_sync a number of clk cycles after reg_req rises
  task automatic sync_after_request(input int delay);
    @(posedge reg_req);
    repeat (delay) @(posedge clk);
    #1ns;
    time_sync = 1'b1;
    @(posedge clk);
    #1ns;
    time_sync = 1'b0;
  endtask

  // no event may leave while the bist holds the datapath
  always @(posedge clk) begin
    if (event_valid && dut.bist_hold) begin
      $error("event offered during bist");
      errors++;
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] time_before;
    logic [31:0] written;
    int          polls;

    #100ns;
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;

    expect_read(16'h0000, 32'hFFFF_FFFF, 32'h4B50_5431, "id");
    host(1'b1, 16'h0001, 32'hA5A5_0001, value);
    expect_read(16'h0001, 32'hFFFF_FFFF, 32'hA5A5_0001, "scratch");

    // clears after reset
    expect_read(16'h0002, 32'h0000_0021, 32'h0000_0020, "status after reset");
    wait_status_low(6, polls);
    $display("clears after reset done after %0d status reads", polls);
    expect_read(16'h0002, 32'h0000_007F, 32'h0000_0020, "status idle");
    expect_read(16'h0810, 32'hFFFF_FFFF, 32'h0, "summed spectrum after clear");

    // time_sync restarts phase and count while idle: phase 0 in the cycle from edge E+3
    @(negedge clk);
    time_sync = 1'b1;
    @(posedge clk);
    #1ns;
    time_sync = 1'b0;
    repeat (3) @(posedge clk);
    #1ns;
    if (dut.u_time_base.phase != 6'd0 || dut.u_time_base.count != 36'd0) begin
      $error("phase %0d count %0d after edge E+3", dut.u_time_base.phase, dut.u_time_base.count);
      errors++;
    end
    @(posedge clk);
    #1ns;
    if (dut.period_tick != 4'hF || dut.period_clear != 4'hF) begin
      $error("period strobes %b %b in top phase 1", dut.period_tick, dut.period_clear);
      errors++;
    end
    repeat (64 * 5 + 10) @(posedge clk);
    host(1'b0, 16'h0003, 32'd0, time_before);
    if (time_before < 5 || time_before > 7) begin
      $error("count %0d after five periods", time_before);
      errors++;
    end
    expect_read(16'h0004, 32'hFFFF_FFFF, 32'h0, "time high");

    // an idle time_sync restarts at every phase, counted from the last restart
    for (int target = 0; target < 64; target++) begin
      repeat (80) @(negedge clk);
      while (dut.u_time_base.phase != 6'(target - 1)) @(negedge clk);
      time_sync = 1'b1;
      @(negedge clk);
      time_sync = 1'b0;
      if (dut.u_time_base.phase != 6'(target)) begin
        $error("time_sync sampled in phase %0d, meant for %0d", dut.u_time_base.phase, target);
        errors++;
      end
      repeat (3) @(negedge clk);
      if (dut.u_time_base.phase != 6'd0 || dut.u_time_base.count != 36'd0) begin
        $error("time_sync at phase %0d: phase %0d count %0d after edge E+3", target, dut.u_time_base.phase, dut.u_time_base.count);
        errors++;
      end
    end

    // time_sync 0 to 60 clk cycles into a state memory write and read, each
    // access begun at the first ctrl_clk edge after each phase of a slot
    for (int start = 0; start < 16; start++) begin
      for (int delay = 0; delay <= 60; delay++) begin
        written = {8'h5A, 8'(start), 16'(delay)};
        while (dut.u_time_base.phase[3:0] != 4'(start)) @(negedge clk);
        fork
          host(1'b1, 16'h2400, written, value);
          sync_after_request(delay);
        join
        while (dut.u_time_base.phase[3:0] != 4'(start)) @(negedge clk);
        fork
          host(1'b0, 16'h2400, 32'd0, value);
          sync_after_request(delay);
        join
        if (value !== written) begin
          $error("state memory read %h after a time_sync at %0d cycles, expected %h", value, delay, written);
          errors++;
        end
      end
    end
    $display("FIGURE restarted_host_waits %0d", restarted_waits);
    if (restarted_waits < 100) begin
      $error("only %0d host accesses waited across a phase restart", restarted_waits);
      errors++;
    end

    // drop counters and level
    expect_read(16'h0008, 32'hFFFF_FFFF, 32'h0, "drop count");
    expect_read(16'h0010, 32'hFFFF_FFFF, 32'h0, "event level");
    expect_read(16'h0123, 32'hFFFF_FFFF, 32'h0, "unmapped");

    // partition window
    host(1'b1, 16'h2000, 32'h0000_0000, value);
    expect_read(16'h2001, 32'h0000_0002, 32'h0, "partition 1 status");
    host(1'b1, 16'h5000, 32'h0000_0000, value);
    expect_read(16'h5000, 32'hFFFF_FFFF, 32'h0, "broadcast read");

    // swap at the next marker
    host(1'b1, 16'h0020, 32'h0000_0001, value);
    wait_status_low(3, polls);
    expect_read(16'h0002, 32'h0000_0010, 32'h0000_0010, "bank swapped");
    host(1'b1, 16'h0020, 32'h0000_0002, value);
    wait_status_low(3, polls);

    // bist
    host(1'b1, 16'h0030, 32'h0000_0001, value);
    expect_read(16'h0002, 32'h0000_0001, 32'h0000_0001, "bist busy");
    wait_status_low(0, polls);
    expect_read(16'h0002, 32'h0000_0056, 32'h0000_0002, "bist done, pass, bank 0");
    host(1'b0, 16'h0031, 32'd0, value);
    $display("FIGURE bist_cycles %0d", value);
    if (value < 5120 || value > 20000) begin
      $error("bist cycles %0d", value);
      errors++;
    end
    for (int macro = 0; macro < 3; macro++) begin
      expect_read(16'h0040 + 16'(macro), 32'hC000_01FF, 32'h8000_0000, "top bist result");
    end
    expect_read(16'h1008, 32'hC000_0000, 32'h8000_0000, "partition bist result");
    expect_read(16'h0810, 32'hFFFF_FFFF, 32'h0, "summed spectrum after bist");

    $display("top unit: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
