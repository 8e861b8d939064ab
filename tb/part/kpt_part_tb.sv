module kpt_part_tb;

  parameter int LANES = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [17:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [63:0] record_data;
  logic        record_marker;
  logic        record_valid;
  logic        record_ready = 1'b0;
  logic        period_tick = 1'b0;
  logic        period_clear = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_idle;
  logic        bist_hold = 1'b0;
  logic        bist_run = 1'b0;
  logic        bist_done;
  logic [2:0]  scan_out;

  kpt_part #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .record_data   (record_data),
    .record_marker (record_marker),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .period_tick   (period_tick),
    .period_clear  (period_clear),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_idle      (cfg_idle),
    .bist_hold     (bist_hold),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .scan_in       (3'b000),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  always #4 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // period strobes, one tick every 64 cycles and any out of turn
  logic [5:0] top_phase = '0;
  logic       ticks_on = 1'b0;
  logic       extra_tick = 1'b0;

  always @(posedge clk) begin
    top_phase <= top_phase + 6'd1;
    period_tick <= (ticks_on && (top_phase == 6'd62)) || extra_tick;
  end

  // a tick out of turn a number of cycles after the next falling edge
  task automatic tick_after(input int delay);
    @(negedge clk);
    repeat (delay) @(negedge clk);
    extra_tick = 1'b1;
    @(negedge clk);
    extra_tick = 1'b0;
  endtask

  // state memory accesses of lane 0 that wait across a phase restart
  wire host_issue    = dut.g_lane[0].u_lane.u_core.host_issue;
  wire host_waiting  = dut.g_lane[0].u_lane.u_core.host_req || dut.g_lane[0].u_lane.u_core.host_pending;
  wire lane_in_order = dut.g_lane[0].u_lane.u_core.in_order;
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

  // configuration access, one-cycle request, then wait for the ack
  task automatic cfg(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    waited = 0;
    while (!cfg_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        $error("no ack for %h", addr);
        errors++;
        break;
      end
    end
    rdata = cfg_rdata;
  endtask

  task automatic cfg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg(1'b1, addr, data, unused);
  endtask

  task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    cfg(1'b0, addr, '0, data);
    if (data !== expected) begin
      $error("read %h: %h expected %h", addr, data, expected);
      errors++;
    end
  endtask

  // exactly one ack per request
  int requests = 0;
  int acks = 0;

  always @(posedge clk) begin
    if (cfg_valid) requests++;
    if (cfg_ack) acks++;
  end

  // samples
  // called at a falling edge, so calls in a row give back-to-back samples
  task automatic send_sample(input int channel, input int value);
    sample_valid = 1'b1;
    sample_data = {4'(channel), 14'(value)};
    @(posedge clk);
    while (!sample_ready) @(posedge clk);
    @(negedge clk);
    sample_valid = 1'b0;
  endtask

  task automatic wait_phase(input int phase);
    while (dut.phase != 6'(phase)) @(negedge clk);
  endtask

  // record injection at the lane core outputs, in the 24-bit lane format
  logic [2:0]        inject_valid = '0;
  logic [2:0][23:0]  inject_data = '0;
  logic [2:0]        inject_end = '0;
  logic              inject_on = 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : g_inject
    initial begin
      force dut.g_lane[l].u_lane.rec_valid = inject_valid[l];
      force dut.g_lane[l].u_lane.rec_data = inject_data[l];
      force dut.g_lane[l].u_lane.rec_end = inject_end[l];
    end
  end

  logic [63:0] expected [$];
  logic [63:0] received [$];
  int spectrum_count [3][4][256];
  int batch = 0;
  logic [63:0] previous_batch [$];

  function automatic logic [9:0] key_of(input logic [63:0] record);
    return {record[3:0], record[63:58]};
  endfunction

  // record sink, stalls like the top's port
  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      received.push_back(record_marker ? 64'hFFFF_FFFF_FFFF_FFFF : record_data);
    end
    record_ready <= ($urandom_range(0, 3) != 0);
  end

  // one batch per lane per period, slot k at phase 16k + 12 in every lane at
  // once as the lane cores release, the end at phase 9 of the next period.
  // The partition adds the stamp history's H5 as the period of every record.
  task automatic inject_batches(input int periods);
    logic [63:0] record;
    logic [63:0] pending [3][4];
    logic [5:0]  phase;
    for (int p = 0; p < periods + 1; p++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 4; k++) begin
          if (p < periods && $urandom_range(0, 2) != 0) begin
            record = {$urandom, $urandom};
            record[63:58] = 6'(4 * l + k);
            pending[l][k] = record;
          end else begin
            pending[l][k] = '0;
          end
        end
      end
      wait_phase(5);
      for (int step = 0; step < 64; step++) begin
        @(negedge clk);
        phase = dut.phase;
        inject_valid = '0;
        inject_end = '0;
        for (int l = 0; l < LANES; l++) begin
          for (int k = 0; k < 4; k++) begin
            if (phase == 6'(16 * k + 12) && pending[l][k] != '0) begin
              pending[l][k][39:4] = dut.stamp_history[3];
              inject_valid[l] = 1'b1;
              inject_data[l] = {pending[l][k][59:40], pending[l][k][3:0]};
            end
          end
          if (phase == 6'd9 && p > 0) begin
            inject_end[l] = 1'b1;
          end
        end
      end
      if (p > 0) begin
        previous_batch.sort() with (key_of(item));
        for (int i = 0; i < previous_batch.size(); i++) expected.push_back(previous_batch[i]);
        expected.push_back(64'hFFFF_FFFF_FFFF_FFFF);
      end
      previous_batch.delete();
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 4; k++) begin
          if (pending[l][k] != '0) begin
            previous_batch.push_back(pending[l][k]);
            spectrum_count[l][k][pending[l][k][55:48]]++;
          end
        end
      end
      batch++;
    end
    @(negedge clk);
    inject_valid = '0;
    inject_end = '0;
  endtask

  // sequencer reference: every sample of a present, enabled channel reaches
  // the processing bank once, in order per channel
  // the simulator mishandles arrays of queues whose size is not a power of two
  logic [13:0] sent [16][$];
  bit          watch_samples = 1'b0;
  int          samples_sent = 0;
  int          samples_seen = 0;
  int          ready_low = 0;

  longint last_period [16];
  bit     second_sample = 1'b0;
  int     second_cycle = 0;
  longint second_period = 0;

  always @(posedge clk) begin
    if (watch_samples && sample_valid && sample_ready && sample_data[17:14] < 4'(4 * LANES)) begin
      sent[sample_data[17:14]].push_back(sample_data[13:0]);
      samples_sent++;
      if (last_period[sample_data[17:14]] == longint'(dut.count)) begin
        second_sample = 1'b1;
        second_cycle = cycle;
        second_period = longint'(dut.count);
      end
      last_period[sample_data[17:14]] = longint'(dut.count);
    end
    if (second_sample && longint'(dut.count) != second_period) begin
      second_sample = 1'b0;
    end
    if (second_sample && cycle > second_cycle + 1 && sample_ready) begin
      $error("ready high after a second sample of a channel in period %0d", second_period);
      errors++;
      second_sample = 1'b0;
    end
    if (watch_samples && sample_valid && !sample_ready) begin
      ready_low++;
    end
    if (watch_samples && dut.phase == 6'd1) begin
      for (int c = 0; c < 4 * LANES; c++) begin
        if (dut.lane_sample_valid[c]) begin
          samples_seen++;
          if (sent[c].size() == 0) begin
            $error("channel %0d processed a sample never sent", c);
            errors++;
          end else begin
            if (dut.lane_sample_value[c] != sent[c][0]) begin
              $error("channel %0d processed %0d expected %0d", c, dut.lane_sample_value[c], sent[c][0]);
              errors++;
            end
            void'(sent[c].pop_front());
          end
        end
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic [31:0] written;
    int start;
    int seen;

    // reset
    repeat (10) @(negedge clk);
    check(sample_ready == 1'b0 && record_valid == 1'b0, "ready or valid during reset");
    rst_n = 1'b1;
    ticks_on = 1'b1;
    repeat (4) @(negedge clk);
    cfg(1'b0, 12'h001, '0, data);
    check(data[1] == 1'b1, "spectrum clear not running after reset");
    start = cycle;
    while (data[1]) cfg(1'b0, 12'h001, '0, data);
    $display("clear after reset done after %0d cycles, status %h", cycle - start, data);
    check(data == 32'h1, "status after the clear");
    check(cfg_idle == 1'b1, "idle after reset");

    // unmapped and absent windows
    cfg_expect(12'h002, '0);
    cfg_expect(12'h0FF, '0);
    cfg_write_word(12'h005, 32'h1234);
    cfg_expect(12'h005, '0);
    if (LANES < 3) begin
      cfg_expect(12'h400 * (LANES + 1) + 12'h010, '0);
      cfg_expect(12'h400 * (LANES + 1) + 12'h210, '0);
    end

    // state memory halves
    for (int l = 0; l < LANES; l++) begin
      cfg_write_word(12'h400 * (l + 1) + 12'h021, 32'hA000_0000 + l);
      cfg_write_word(12'h400 * (l + 1) + 12'h020, 32'h5000_0000 + l);
    end
    for (int l = 0; l < LANES; l++) begin
      cfg_expect(12'h400 * (l + 1) + 12'h021, 32'hA000_0000 + l);
      cfg_expect(12'h400 * (l + 1) + 12'h020, 32'h5000_0000 + l);
    end

    // state memory half with a period tick out of turn while the access waits
    for (int offset = 0; offset < 16; offset++) begin
      for (int delay = 0; delay < 14; delay++) begin
        written = {8'h3C, 8'(offset), 16'(delay)};
        wait_phase(16 + offset);
        fork
          cfg_write_word(12'h400, written);
          tick_after(delay);
        join
        wait_phase(16 + offset);
        fork
          cfg_expect(12'h400, written);
          tick_after(delay);
        join
      end
    end
    $display("host accesses across a phase restart: %0d", restarted_waits);
    check(restarted_waits >= 100, "too few host accesses across a phase restart");

    // all channels of lane 0, word 3 high half
    cfg_write_word(12'h400 + 12'h087, 32'hC0DE_0003);
    for (int k = 0; k < 4; k++) cfg_expect(12'h400 + 12'(32 * k + 7), 32'hC0DE_0003);
    cfg_expect(12'h400 + 12'h087, 32'hC0DE_0003);

    // all lanes, then every word of every channel zeroed through both aliases
    cfg_write_word(12'h200 + 12'h021, 32'h7777_0001);
    for (int l = 0; l < LANES; l++) cfg_expect(12'h400 * (l + 1) + 12'h021, 32'h7777_0001);
    for (int i = 0; i < 32; i++) cfg_write_word(12'h200 + 12'h080 + 12'(i), '0);
    for (int l = 0; l < LANES; l++) cfg_expect(12'h400 * (l + 1) + 12'h07F, '0);

    // spectrum memory
    cfg_write_word(12'h400 + 12'h205, 32'h0003_0002);
    cfg_expect(12'h400 + 12'h205, 32'h0003_0002);
    cfg_expect(12'h400 + 12'h204, 32'h0);
    cfg_write_word(12'h400 + 12'h205, 32'h0);

    // records: sorted batches, markers, lane spectra
    inject_on = 1'b1;
    inject_batches(40);
    repeat (200) @(negedge clk);
    check(received.size() == expected.size(), $sformatf("records %0d expected %0d", received.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < received.size(); i++) begin
      if (received[i] !== expected[i]) begin
        $error("record %0d: %h expected %h", i, received[i], expected[i]);
        errors++;
        break;
      end
    end
    $display("records checked: %0d items", received.size());
    for (int l = 0; l < LANES; l++) begin
      for (int bin = 0; bin < 256; bin++) begin
        for (int h = 0; h < 2; h++) begin
          cfg_expect(12'h400 * (l + 1) + 12'h200 + 12'(2 * bin + h),
                     {16'(spectrum_count[l][2*h+1][bin]), 16'(spectrum_count[l][2*h][bin])});
        end
      end
    end

    // sequencer: enable every channel, samples land in the processing bank
    cfg_write_word(12'h000, 32'hFFF);
    cfg_expect(12'h000, 32'hFFF);
    repeat (130) @(negedge clk);
    check(cfg_idle == 1'b0, "idle with channels enabled");
    wait_phase(12);
    send_sample(3, 333);
    send_sample(13, 1313);
    send_sample(0, 100);
    send_sample(5, 500);
    send_sample(3, 334);
    wait_phase(1);
    check(dut.lane_sample_valid[0] && dut.lane_sample_value[0] == 14'd100, "channel 0 sample");
    check(dut.lane_sample_valid[3] && dut.lane_sample_value[3] == 14'd333, "channel 3 first sample");
    if (LANES > 1) begin
      check(dut.lane_sample_valid[5] == 1'b1, "channel 5 sample");
    end
    check(dut.stamp_period == dut.count - 36'd1, "stamp period");
    check($countones(dut.lane_sample_valid) == 2 + (LANES > 1), "extra samples");
    wait_phase(0);
    wait_phase(1);
    check(dut.lane_sample_valid[3] && dut.lane_sample_value[3] == 14'd334, "channel 3 second sample in the next period");
    check($countones(dut.lane_sample_valid) == 1, "only the waiting sample");

    // sequencer under random channels, duplicates and channels 12 to 15
    repeat (130) @(negedge clk);
    for (int c = 0; c < 16; c++) last_period[c] = -1;
    watch_samples = 1'b1;
    for (int n = 0; n < 600; n++) begin
      send_sample($urandom_range(0, 15), n);
      if ($urandom_range(0, 7) == 0) @(negedge clk);
    end
    repeat (200) @(negedge clk);
    watch_samples = 1'b0;
    for (int c = 0; c < 16; c++) begin
      check(sent[c].size() == 0, $sformatf("channel %0d: %0d samples not processed", c, sent[c].size()));
    end
    $display("sequencer: %0d samples sent, %0d processed, %0d cycles with ready low", samples_sent, samples_seen, ready_low);
    check(samples_sent == samples_seen && ready_low > 0, "sequencer counts");

    // disable: acknowledged after the boundary and the flush period
    wait_phase(20);
    start = cycle;
    seen = 0;
    fork
      begin
        while (!cfg_ack) begin
          @(posedge clk);
          if (dut.chan_flush != '0) seen++;
        end
      end
      cfg_write_word(12'h000, 32'h0);
    join
    $display("disable acknowledged after %0d cycles, %0d flush pulses", cycle - start, seen);
    check(cycle - start >= 64, "disable acknowledged before the flush period");
    check(seen == 4, "one flush pulse per slot");
    check(dut.enable == '0, "enables after disable");
    repeat (10) @(negedge clk);
    check(cfg_idle == 1'b1, "idle after disable");

    // carry into the upper half of the period count
    wait_phase(5);
    dut.count = 36'h0_0003_FFFE;
    repeat (3) begin
      wait_phase(4);
      wait_phase(5);
    end
    check(dut.count == 36'h0_0004_0001, $sformatf("count %h after the carry", dut.count));

    // BIST with a stuck bit in lane 0's spectrum memory
    @(negedge clk);
    bist_hold = 1'b1;
    repeat (4) @(negedge clk);
    check(sample_ready == 1'b0, "ready during hold");
    bist_run = 1'b1;
    start = cycle;
    fork
      begin
        while (!bist_done) begin
          @(negedge clk);
          dut.g_lane[0].u_lane.u_spectrum.g_256.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][9] = 1'b1;
          if (cycle - start > 20000) break;
        end
      end
    join
    $display("BIST done after %0d cycles", cycle - start);
    check(bist_done == 1'b1, "BIST done");
    bist_run = 1'b0;
    repeat (3) @(negedge clk);
    check(bist_done == 1'b0, "done follows run");
    bist_hold = 1'b0;
    repeat (3) @(negedge clk);
    for (int m = 0; m < 2 * LANES; m++) begin
      cfg(1'b0, 12'h008 + 12'(m), '0, data);
      if (m == 1) begin
        check(data == {1'b1, 1'b1, 21'd0, 9'd77}, $sformatf("result %0d %h", m, data));
      end else begin
        check(data == {1'b1, 31'd0}, $sformatf("result %0d %h", m, data));
      end
    end
    cfg(1'b0, 12'h001, '0, data);
    check(data[2:1] == 2'b11, $sformatf("status after BIST %h", data));
    cfg_expect(12'h000, 32'h0);
    start = cycle;
    cfg_write_word(12'h000, 32'h0);
    $display("enable write acknowledged %0d cycles after BIST", cycle - start);
    cfg(1'b0, 12'h001, '0, data);
    check(data[1] == 1'b0, "clear done before the enable ack");
    cfg_expect(12'h400 + 12'h205, 32'h0);

    repeat (2) @(negedge clk);
    check(requests == acks, $sformatf("requests %0d acks %0d", requests, acks));

    if (errors == 0) begin
      $display("PASS kpt_part LANES=%0d", LANES);
    end else begin
      $display("FAIL kpt_part LANES=%0d errors=%0d", LANES, errors);
    end
    $finish;
  end

  // no record leaves during the hold
  always @(posedge clk) begin
    if (bist_hold && record_valid && dut.hold_q) begin
      $error("record offered during BIST");
      errors++;
    end
  end

endmodule
