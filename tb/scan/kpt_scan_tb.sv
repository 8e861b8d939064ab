`timescale 1ns/1ps
module kpt_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 3;
`endif
  localparam int MARGIN = 8;
  localparam int PATTERN_BITS = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift clock, 25 MHz
  always #20 clk = ~clk;

  // resets held inactive, since scan_mode passes the port resets to every flop
`ifdef SCAN_TOP
  kpt_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ctrl_clk      (1'b0),
    .ctrl_rst_n    (1'b1),
    .sample0_data  (18'd0),
    .sample0_valid (1'b0),
    .sample0_ready (),
    .sample1_data  (18'd0),
    .sample1_valid (1'b0),
    .sample1_ready (),
    .sample2_data  (18'd0),
    .sample2_valid (1'b0),
    .sample2_ready (),
    .sample3_data  (18'd0),
    .sample3_valid (1'b0),
    .sample3_ready (),
    .raw_in        (66'd0),
    .raw_out       (),
    .event_data    (),
    .event_valid   (),
    .event_ready   (1'b0),
    .time_sync     (1'b0),
    .reg_req       (1'b0),
    .reg_ack       (),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );
`else
  kpt_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .sample_data   (18'd0),
    .sample_valid  (1'b0),
    .sample_ready  (),
    .record_data   (),
    .record_marker (),
    .record_valid  (),
    .record_ready  (1'b0),
    .period_tick   (1'b0),
    .period_clear  (1'b0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .cfg_idle      (),
    .bist_hold     (1'b0),
    .bist_run      (1'b0),
    .bist_done     (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );
`endif

  // expected chain lengths, one word per scan_out bit
  logic [31:0] lengths [CHAINS];
  string       lengths_file;

  int flush_cycles;
  int pattern_cycles;
  int total_cycles;
  int longest;

  int seen [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  // Each chain gets a zero flush, a one flush, 0101..., 0011... and a last zero
  // flush. Odd chains get the alternating patterns inverted, so that two
  // crossed chains do not match.
  function automatic logic driven_bit(int chain, int cycle);
    int offset;
    logic invert;
    invert = logic'(chain % 2);
    if (cycle < flush_cycles) begin
      return 1'b0;
    end
    if (cycle < 2 * flush_cycles) begin
      return 1'b1;
    end
    offset = cycle - 2 * flush_cycles;
    if (offset < pattern_cycles) begin
      return logic'(offset % 2) ^ invert;
    end
    offset = offset - pattern_cycles;
    if (offset < pattern_cycles) begin
      return logic'((offset / 2) % 2) ^ invert;
    end
    return 1'b0;
  endfunction

  initial begin
    logic observed;
    logic expected;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "SCAN FAIL no +lengths= file given");
    end
    $readmemh(lengths_file, lengths);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $fatal(1, "SCAN FAIL no length for scan_out[%0d] in %s", chain, lengths_file);
      end
      if (int'(lengths[chain]) > longest) begin
        longest = int'(lengths[chain]);
      end
      seen[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
    end
    flush_cycles = longest + MARGIN;
    pattern_cycles = longest + PATTERN_BITS;
    total_cycles = 3 * flush_cycles + 2 * pattern_cycles;
    $display("SCAN shifting %0d chains for %0d cycles", CHAINS, total_cycles);

    // Inputs change at the falling edge, after the output of the cycle is
    // sampled, so the bit driven in cycle k appears in cycle k + length.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];

        // length seen: first 1 after the zero flush
        if (seen[chain] < 0 && cycle >= flush_cycles && cycle < 2 * flush_cycles && observed === 1'b1) begin
          seen[chain] = cycle - flush_cycles;
        end

        if (cycle >= int'(lengths[chain])) begin
          expected = driven_bit(chain, cycle - int'(lengths[chain]));
          if (observed !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
            if ($isunknown(observed)) begin
              unknowns[chain]++;
            end
          end
        end

        scan_in[chain] = driven_bit(chain, cycle);
      end
    end

    // result table
    failed_chains = 0;
    $display("SCAN %13s %8s %8s %10s %8s  %s", "chain", "expected", "seen", "mismatches", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && seen[chain] == int'(lengths[chain]);
      if (!pass) begin
        failed_chains++;
      end
      $display("SCAN %13s %8d %8s %10d %8d  %s", $sformatf("scan_out[%0d]", chain), lengths[chain],
               seen[chain] < 0 ? "none" : $sformatf("%0d", seen[chain]), mismatches[chain], unknowns[chain],
               pass ? "pass" : "FAIL");
      if (!pass && first_mismatch[chain] >= 0) begin
        $display("SCAN scan_out[%0d] first mismatch in cycle %0d", chain, first_mismatch[chain]);
      end
    end

    if (failed_chains > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
