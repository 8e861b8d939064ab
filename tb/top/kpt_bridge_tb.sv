`timescale 1ns / 1ps

module kpt_bridge_tb;

  localparam realtime RESET_LENGTH = 80ns;
  localparam int      MAX_OFFSET   = 96;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  // ctrl_clk runs slightly slow of 40 ns so the phase to clk sweeps
  always #4ns clk = ~clk;
  always #20.05ns ctrl_clk = ~ctrl_clk;

  logic        clk_rst_n;
  logic        ctrl_rst_sync_n;
  logic [3:0]  ready_stage;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  kpt_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (1'b0),
    .rst_n_out   (clk_rst_n)
  );

  kpt_reset_sync u_ctrl_reset_sync (
    .clk         (ctrl_clk),
    .rst_n_async (ctrl_rst_n),
    .scan_mode   (1'b0),
    .rst_n_out   (ctrl_rst_sync_n)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ready_stage <= 4'd0;
    end else begin
      ready_stage <= {ready_stage[2:0], 1'b1};
    end
  end

  kpt_reg_bridge dut (
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .logic_ready     (ready_stage[3]),
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst_n      (ctrl_rst_sync_n),
    .rst_n_port      (rst_n),
    .ctrl_rst_n_port (ctrl_rst_n),
    .scan_mode       (1'b0),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // clk-domain target: 16 registers cleared by the clk reset, variable latency
  logic [31:0] target_mem [16];
  int          target_delay;
  logic        target_busy;
  logic        target_write;
  logic [3:0]  target_addr;
  logic [31:0] target_wdata;
  int          executions [int];
  int          executions_since_reset [int];
  int          errors = 0;
  logic        checks_on = 1'b0;
  int unsigned seed = 1;

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        target_mem[i] <= 32'd0;
      end
      target_busy  <= 1'b0;
      access_done  <= 1'b0;
      access_rdata <= 32'd0;
      executions_since_reset.delete();
    end else begin
      access_done <= 1'b0;
      if (access_start) begin
        if (checks_on && (target_busy || !ready_stage[3])) begin
          $error("access started while the target was busy or in reset");
          errors++;
        end
        target_busy  <= 1'b1;
        target_write <= access_write;
        target_addr  <= access_addr[3:0];
        target_wdata <= access_wdata;
        // some accesses wait long, as a partition access behind a clear does
        target_delay <= (seed % 3 == 0) ? 40 + ($urandom(seed) % 40) : 1 + ($urandom(seed) % 12);
        seed         <= seed + 1;
      end else if (target_busy) begin
        if (target_delay > 1) begin
          target_delay <= target_delay - 1;
        end else begin
          target_busy <= 1'b0;
          access_done <= 1'b1;
          if (target_write) begin
            target_mem[target_addr] <= target_wdata;
            access_rdata            <= 32'hACC0_0000 | 32'(target_wdata[15:0]);
            executions[int'(target_wdata)]             = executions[int'(target_wdata)] + 1;
            executions_since_reset[int'(target_wdata)] = executions_since_reset[int'(target_wdata)] + 1;
          end else begin
            access_rdata <= target_mem[target_addr];
          end
        end
      end
    end
  end

  // an acknowledge only leaves a domain that is out of reset
  always @(posedge ctrl_clk) begin
    if (checks_on && reg_ack && !ctrl_rst_n) begin
      $error("reg_ack high during ctrl_rst_n");
      errors++;
    end
  end

  // host side: one access, abandoned when the ctrl reset hits it
  task automatic host_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic abandoned);
    int guard;
    abandoned = 1'b0;
    rdata     = 32'd0;
    @(posedge ctrl_clk);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    guard = 0;
    forever begin
      @(posedge ctrl_clk);
      if (!ctrl_rst_n) begin
        reg_req   <= 1'b0;
        abandoned = 1'b1;
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        reg_req <= 1'b0;
        break;
      end
      guard++;
      if (guard > 400) begin
        $error("no acknowledge for address %h", addr);
        errors++;
        reg_req <= 1'b0;
        break;
      end
    end
    if (!abandoned) begin
      guard = 0;
      while (reg_ack && guard < 400) begin
        @(posedge ctrl_clk);
        guard++;
      end
    end
  endtask

  task automatic wait_ctrl_reset_end();
    while (!ctrl_rst_n) begin
      @(posedge ctrl_clk);
    end
  endtask

  task automatic pulse_reset(input int which, input int offset);
    repeat (offset) @(posedge clk);
    #1ns;
    if (which != 1) rst_n = 1'b0;
    if (which != 0) ctrl_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic        abandoned;
    host_access(1'b0, addr, 32'd0, value, abandoned);
    if (abandoned || value !== expected) begin
      $error("%s: read %h gave %h, expected %h", what, addr, value, expected);
      errors++;
    end
  endtask

  // one write hit by a reset at a given clk cycle of the transfer
  task automatic reset_during_write(input int which, input int offset, input int unsigned id);
    logic [31:0] rdata;
    logic        abandoned;
    logic [15:0] addr;
    logic [31:0] probe;
    int          after;
    int          total;
    addr  = 16'h0100 | 16'(id % 8);
    probe = 32'h5000_0000 | id;
    check_read(16'h0108, 32'h0, "before");
    fork
      host_access(1'b1, addr, id, rdata, abandoned);
      pulse_reset(which, offset);
    join
    total = executions.exists(int'(id)) ? executions[int'(id)] : 0;
    after = executions_since_reset.exists(int'(id)) ? executions_since_reset[int'(id)] : 0;
    if (which == 0) begin
      // rst_n alone: the host keeps its request and gets exactly one acknowledge
      if (abandoned || rdata !== (32'hACC0_0000 | 32'(id[15:0]))) begin
        $error("rst_n at offset %0d: ack data %h abandoned %0d", offset, rdata, abandoned);
        errors++;
      end
      if (after > 1 || total < 1) begin
        $error("rst_n at offset %0d: %0d runs after reset, %0d in all", offset, after, total);
        errors++;
      end
    end else begin
      // the ctrl reset abandons the access; it ran at most once, and never after the reset ends
      if (total > 1) begin
        $error("reset %0d at offset %0d: write ran %0d times", which, offset, total);
        errors++;
      end
      wait_ctrl_reset_end();
      host_access(1'b1, 16'h0108, probe, rdata, abandoned);
      if (abandoned || rdata !== (32'hACC0_0000 | 32'(probe[15:0]))) begin
        $error("reset %0d at offset %0d: first access after reset acked with %h", which, offset, rdata);
        errors++;
      end
      if (executions[int'(probe)] != 1) begin
        $error("reset %0d at offset %0d: first access after reset ran %0d times", which, offset, executions[int'(probe)]);
        errors++;
      end
      check_read(16'h0108, probe, "after ctrl reset");
      host_access(1'b1, 16'h0108, 32'h0, rdata, abandoned);
      if (executions.exists(int'(id)) && executions[int'(id)] > 1) begin
        $error("reset %0d at offset %0d: abandoned write ran again", which, offset);
        errors++;
      end
    end
    check_read(16'h0000, 32'h4B50_5431, "id");
  endtask

  initial begin
    logic [31:0] rdata;
    logic        abandoned;
    int unsigned id;

    // resets fall once the synchronizers show them released, so a random start state is cleared by their edge
    #100ns;
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    checks_on  = 1'b1;
    #100ns;
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (8) @(posedge ctrl_clk);

    // ordinary traffic
    check_read(16'h0000, 32'h4B50_5431, "id");
    host_access(1'b1, 16'h0001, 32'h1234_5678, rdata, abandoned);
    check_read(16'h0001, 32'h1234_5678, "scratch");
    for (int i = 0; i < 16; i++) begin
      host_access(1'b1, 16'h0100 | 16'(i), 32'h0000_1000 + 32'(i), rdata, abandoned);
    end
    for (int i = 0; i < 16; i++) begin
      check_read(16'h0100 | 16'(i), 32'h0000_1000 + 32'(i), "traffic");
    end

    // ID and SCRATCH during rst_n
    fork
      begin
        #1ns;
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
      check_read(16'h0001, 32'h1234_5678, "scratch during rst_n");
    join
    repeat (4) @(posedge ctrl_clk);

    // each reset alone and both together, at every clk cycle of a write
    id = 32'h0000_2000;
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
        id++;
        reset_during_write(which, offset, id);
        repeat (3) @(posedge ctrl_clk);
      end
    end

    $display("bridge: %0d errors", errors);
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
