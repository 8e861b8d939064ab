`timescale 1ns / 1ps

module kpt_summed_spectrum_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4ns clk = ~clk;

  logic        hold = 1'b0;
  logic        flush = 1'b0;
  logic        inc_valid = 1'b0;
  logic [7:0]  inc_bin = '0;
  logic        inc_pileup = 1'b0;
  logic        inc_ready;
  logic        boundary = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_swap = 1'b0;
  logic        cmd_clear = 1'b0;
  logic        cmd_ack;
  logic        read_req = 1'b0;
  logic [8:0]  read_addr = '0;
  logic        read_ack;
  logic [31:0] read_data;
  logic        busy;
  logic        active_bank;
  logic        full_clear_busy;
  logic        bist_run = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [8:0]  bist_fail_addr;

  kpt_summed_spectrum dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .flush           (flush),
    .inc_valid       (inc_valid),
    .inc_bin         (inc_bin),
    .inc_pileup      (inc_pileup),
    .inc_ready       (inc_ready),
    .boundary        (boundary),
    .cmd_valid       (cmd_valid),
    .cmd_swap        (cmd_swap),
    .cmd_clear       (cmd_clear),
    .cmd_ack         (cmd_ack),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .read_ack        (read_ack),
    .read_data       (read_data),
    .busy            (busy),
    .active_bank     (active_bank),
    .full_clear_busy (full_clear_busy),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr)
  );

  // reference counts per bank and bin: all events, events without pileup
  int unsigned all_count [2][256];
  int unsigned clean_count [2][256];
  int          errors = 0;
  int          records = 0;
  int          swaps_seen = 0;
  logic        bank_before;
  logic        boundary_before;
  logic        flush_before;

  task automatic clear_model(input int bank);
    for (int bin = 0; bin < 256; bin++) begin
      all_count[bank][bin]   = 0;
      clean_count[bank][bin] = 0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && inc_valid && inc_ready) begin
      all_count[active_bank][inc_bin]++;
      if (!inc_pileup) begin
        clean_count[active_bank][inc_bin]++;
      end
    end
    // the active bank changes only at a batch boundary
    bank_before     <= active_bank;
    boundary_before <= boundary;
    flush_before    <= flush;
    if (rst_n && active_bank != bank_before && !boundary_before && !flush_before) begin
      $error("bank changed away from a boundary");
      errors++;
    end
  end

  // one stream item per cycle: a record waits for ready, a marker is always taken
  task automatic send_record(input logic [7:0] bin, input logic pileup);
    inc_valid  <= 1'b1;
    inc_bin    <= bin;
    inc_pileup <= pileup;
    @(posedge clk);
    while (!inc_ready) begin
      @(posedge clk);
    end
    inc_valid <= 1'b0;
    records++;
  endtask

  task automatic send_marker();
    boundary <= 1'b1;
    @(posedge clk);
    boundary <= 1'b0;
  endtask

  task automatic command(input logic swap, input logic clear);
    cmd_valid <= 1'b1;
    cmd_swap  <= swap;
    cmd_clear <= clear;
    @(posedge clk);
    while (!cmd_ack) begin
      @(posedge clk);
    end
    cmd_valid <= 1'b0;
  endtask

  task automatic read_word(input logic [8:0] addr, output logic [31:0] value);
    read_req  <= 1'b1;
    read_addr <= addr;
    @(posedge clk);
    while (!read_ack) begin
      @(posedge clk);
    end
    value = read_data;
    read_req <= 1'b0;
    @(posedge clk);
  endtask

  task automatic check_inactive(input string what);
    logic [31:0] value;
    int          bank;
    bank = active_bank ? 0 : 1;
    for (int bin = 0; bin < 256; bin++) begin
      read_word(9'(2 * bin), value);
      if (value != all_count[bank][bin]) begin
        $error("%s: bank %0d bin %0d all %0d, expected %0d", what, bank, bin, value, all_count[bank][bin]);
        errors++;
      end
      read_word(9'(2 * bin + 1), value);
      if (value != clean_count[bank][bin]) begin
        $error("%s: bank %0d bin %0d clean %0d, expected %0d", what, bank, bin, value, clean_count[bank][bin]);
        errors++;
      end
    end
  endtask

  // traffic: bursts on one bin, on a few neighbouring bins and random bins, a marker per batch
  task automatic traffic(input int batches);
    for (int batch = 0; batch < batches; batch++) begin
      int kind;
      kind = batch % 4;
      for (int i = 0; i < 48; i++) begin
        logic [7:0] bin;
        case (kind)
          0: bin = 8'd7;
          1: bin = 8'(100 + ($urandom % 3));
          2: bin = 8'($urandom);
          default: bin = 8'(200 + ($urandom % 2));
        endcase
        if (($urandom % 4) != 0 || kind == 0) begin
          send_record(bin, 1'(($urandom % 3) == 0));
        end else begin
          @(posedge clk);
        end
      end
      send_marker();
      repeat ($urandom % 40) @(posedge clk);
    end
  endtask

  initial begin
    #50ns;
    rst_n = 1'b1;
    clear_model(0);
    clear_model(1);
    @(posedge clk);
    while (full_clear_busy) begin
      @(posedge clk);
    end

    check_inactive("after reset");

    // count into bank 0, swap, read it back
    fork
      traffic(24);
      begin
        repeat (3000) @(posedge clk);
        command(1'b1, 1'b0);
      end
    join
    send_marker();
    while (busy) begin
      @(posedge clk);
    end
    if (active_bank != 1'b1) begin
      $error("swap did not happen");
      errors++;
    end
    check_inactive("after first swap");

    // reads and a clear of the inactive bank while bank 1 counts
    fork
      traffic(16);
      begin
        command(1'b0, 1'b1);
        clear_model(0);
        check_inactive("inactive bank cleared under traffic");
      end
    join

    // swap and clear in one command: the old bank 1 is cleared after its last increment
    fork
      traffic(8);
      begin
        command(1'b1, 1'b1);
      end
    join
    send_marker();
    while (busy) begin
      @(posedge clk);
    end
    clear_model(1);
    check_inactive("swap and clear");

    // a second command waits for the first
    command(1'b1, 1'b0);
    fork
      command(1'b1, 1'b0);
      begin
        repeat (20) @(posedge clk);
        send_marker();
        repeat (20) @(posedge clk);
        send_marker();
      end
    join
    while (busy) begin
      @(posedge clk);
    end
    check_inactive("two swaps");

    // bist: hold, run, flush, then both banks are cleared with bank 0 active
    hold <= 1'b1;
    repeat (3) @(posedge clk);
    bist_run <= 1'b1;
    @(posedge clk);
    while (!bist_done) begin
      @(posedge clk);
    end
    bist_run <= 1'b0;
    if (bist_fail) begin
      $error("bist failed at %0d", bist_fail_addr);
      errors++;
    end
    repeat (3) @(posedge clk);
    hold  <= 1'b0;
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    @(posedge clk);
    while (full_clear_busy) begin
      @(posedge clk);
    end
    clear_model(0);
    clear_model(1);
    if (active_bank != 1'b0) begin
      $error("bank after bist");
      errors++;
    end
    check_inactive("after bist");
    traffic(4);
    command(1'b1, 1'b0);
    send_marker();
    while (busy) begin
      @(posedge clk);
    end
    check_inactive("after bist traffic");

    $display("summed spectrum: %0d records, %0d errors", records, errors);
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
