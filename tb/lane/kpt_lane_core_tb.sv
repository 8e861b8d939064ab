module kpt_lane_core_tb;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [5:0]        phase;
  logic              period_start;
  logic [35:0]       release_period;
  logic [3:0]        sample_valid;
  logic [3:0][13:0]  sample_value;
  logic [3:0]        chan_enable;
  logic              hold;
  logic              flush;
  logic [3:0]        chan_flush;
  logic [3:0]        chan_busy;
  logic              mem_req;
  logic              mem_write;
  logic [5:0]        mem_addr;
  logic [63:0]       mem_wdata;
  logic [63:0]       mem_wmask;
  logic [63:0]       mem_rdata;
  logic              host_req;
  logic              host_write;
  logic [5:0]        host_addr;
  logic [63:0]       host_wdata;
  logic [63:0]       host_wmask;
  logic              host_ack;
  logic [63:0]       host_rdata;
  logic              rec_valid;
  logic [23:0]       rec_data;
  logic [63:0]       rec_record;
  logic              rec_end;

  kpt_lane_core #(.LANE(0)) dut (.*);

  // the lane's record carries no period, the partition adds the stamp that
  // the bench would have given the lane
  assign rec_record = {4'd0, rec_data[23:4], release_period, rec_data[3:0]};

  kpt_lane_tb_sram u_sram (
    .clk   (clk),
    .req   (mem_req),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .wmask (mem_wmask),
    .rdata (mem_rdata)
  );

  string        case_name;
  string        folder;
  string        case_root;
  logic [31:0]  meta [20];
  logic [71:0]  host_words [64];
  logic [15:0]  samples [4096];
  logic [79:0]  records [1024];
  logic [63:0]  memory [64];
  logic [79:0]  records_none [1024];
  logic [63:0]  memory_none [64];
  logic [79:0]  records_before [1024];
  logic [63:0]  memory_before [64];
  logic [79:0]  got [1024];
  bit           landings;
  int           reset_period;
  int           reset_phase;
  int           second_period;
  logic [3:0]   first_pending;
  int           count_none;
  int           count_before;
  int           periods;
  int           host_count;
  int           record_count;
  int           seen;
  int           errors;
  int           period_index;
  int           first_period;
  int           batches;
  logic [35:0]  stamp_base;
  int           kill_period;
  logic [1:0]   kill_channel;
  int           kill_phase;
  logic         kill_seen;
  longint       hold_start;
  longint       hold_end;
  longint       sweep_start;
  int           sweep_count;
  int           sweep_left;
  logic         sweep_write;
  logic [5:0]   sweep_address;
  logic [63:0]  sweep_before;
  logic [63:0]  sweep_after;
  logic         sweep_next;
  logic         sweep_outstanding;
  longint       sweep_first;
  longint       sweep_expected;
  longint       sweep_served;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // watchdog
  initial begin
    repeat (100000) @(posedge clk);
    $error("watchdog expired");
    $finish;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      period_index <= 0;
    end else begin
      phase <= phase + 6'd1;
      if (phase == 6'd63) begin
        period_index <= period_index + 1;
      end
    end
  end

  assign period_start = phase == 6'd0;

  // record checker, batches count again from a reset
  function automatic int batch_of(int case_period);
    if (case_period > reset_period) begin
      return case_period - reset_period - 1 + second_period;
    end
    return case_period + first_period;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      batches <= 0;
    end else if (rec_end) begin
      batches <= batches + 1;
    end
    if (rst_n && rec_valid && seen < 1024) begin
      got[seen] = {16'(batches - 1 - first_period), rec_record};
    end
    if (rst_n && rec_valid && landings) begin
      seen++;
    end else if (rst_n && rec_valid) begin
      if (seen >= record_count) begin
        $error("unexpected record %h in batch %0d", rec_record, batches - 1);
        errors++;
      end else if (records[seen][63:0] !== rec_record || batch_of(int'(records[seen][79:64])) != batches - 1) begin
        $error("record %0d: got %h in batch %0d, expected %h in batch %0d", seen, rec_record,
               batches - 1, records[seen][63:0], batch_of(int'(records[seen][79:64])));
        errors++;
      end
      seen++;
    end
  end

  // a killed channel writes nothing back until its next update reads word 10
  always @(posedge clk) begin
    if (!rst_n) begin
      kill_seen <= 1'b0;
    end else if (period_index - first_period == kill_period && chan_flush[kill_channel]) begin
      kill_seen <= 1'b1;
    end else if (kill_seen && mem_req && !mem_write && mem_addr == {kill_channel, 4'd10}) begin
      kill_seen <= 1'b0;
    end else if (kill_seen && mem_req && mem_write && mem_addr[5:4] == kill_channel) begin
      $error("write of word %0d after the kill of channel %0d", mem_addr, kill_channel);
      errors++;
    end
  end

  // no access during reset, and a first update of every channel after it
  always @(posedge clk) begin
    if (!rst_n && mem_req) begin
      $error("state memory access at %h during reset", mem_addr);
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      if (first_pending[k] && mem_req && !mem_write && mem_addr == {2'(k), 4'd4}) begin
        $error("channel %0d reads word 4 after the reset", k);
        errors++;
      end
      if (first_pending[k] && mem_req && !mem_write && mem_addr == {2'(k), 4'd10}) begin
        first_pending[k] = 1'b0;
      end
    end
  end

  task automatic reset_and_reload();
    for (int c = 1; c <= reset_phase; c++) begin
      @(negedge clk);
      chan_flush = '0;
    end
    rst_n = 1'b0;
    sample_valid = '0;
    chan_enable = '0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    first_pending = '1;

    // a host access raised in the first cycle after the reset is served as usual
    for (int i = 0; i < host_count; i++) begin
      host_access(1'b1, host_words[i][69:64], host_words[i][63:0]);
      if (i == 0 && phase != 6'd13) begin
        $error("first host write after the reset acknowledged in phase %0d, not 13", phase);
        errors++;
      end
    end
    while (phase != 6'd0) begin
      @(negedge clk);
    end
    @(negedge clk);
    while (phase != 6'd0) begin
      @(negedge clk);
    end
    second_period = period_index;
  endtask

  function automatic logic hold_at(longint cycle);
    return cycle >= hold_start && cycle < hold_end;
  endfunction

  // nothing reaches the state memory while held
  always @(posedge clk) begin
    if (rst_n && hold && mem_req) begin
      $error("state memory access at %h while held", mem_addr);
      errors++;
    end
  end

  // host sweep: each further request of an alias comes in the cycle after the acknowledgement
  function automatic longint case_cycle();
    return 64 * longint'(period_index - first_period) + longint'(phase);
  endfunction

  function automatic longint configuration_after(longint cycle);
    longint next;
    next = cycle + 1;
    while (next % 16 != 12 && next % 16 != 15) begin
      next++;
    end
    return next;
  endfunction

  always @(negedge clk) begin
    if (rst_n && sweep_start >= 0 && first_period < (1 << 30)) begin
      if (sweep_outstanding) begin
        host_req = 1'b0;
      end
      if (sweep_left > 0 && (sweep_next || (sweep_left == sweep_count && case_cycle() == sweep_start))) begin
        host_req = 1'b1;
        host_write = sweep_write;
        host_addr = sweep_address + 6'(16 * (sweep_count - sweep_left));
        host_wdata = sweep_before;
        host_wmask = '1;
        if (sweep_left == sweep_count) begin
          sweep_first = case_cycle();
        end
        sweep_expected = configuration_after(case_cycle());
        sweep_left--;
        sweep_next = 1'b0;
        sweep_outstanding = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && sweep_outstanding) begin
      if (mem_req && (phase[3:0] == 4'd12 || phase[3:0] == 4'd15)) begin
        sweep_served = case_cycle();
        if (sweep_served != sweep_expected || mem_addr != host_addr || mem_write != host_write) begin
          $error("host access to %0d in cycle %0d, expected to %0d in cycle %0d", mem_addr, sweep_served,
                 host_addr, sweep_expected);
          errors++;
        end
      end
      if (host_ack) begin
        if (case_cycle() != sweep_served + (host_write ? 1 : 3)) begin
          $error("host_ack in cycle %0d for the access in cycle %0d", case_cycle(), sweep_served);
          errors++;
        end
        if (!host_write && host_rdata !== sweep_before && host_rdata !== sweep_after) begin
          $error("host read %h, expected %h or %h", host_rdata, sweep_before, sweep_after);
          errors++;
        end
        if (sweep_left == 0 && case_cycle() - sweep_first > 33) begin
          $error("last acknowledgement %0d cycles after the first request", case_cycle() - sweep_first);
          errors++;
        end
        sweep_outstanding <= 1'b0;
        sweep_next <= sweep_left > 0;
      end
    end
  end

  function automatic bit outcome(logic [79:0] expected [1024], int count, logic [63:0] words [64]);
    if (seen != count) begin
      return 0;
    end
    for (int i = 0; i < count; i++) begin
      if (got[i] !== expected[i]) begin
        return 0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (u_sram.words[i] !== words[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic host_access(input logic write, input logic [5:0] address, input logic [63:0] data);
    @(negedge clk);
    host_req = 1'b1;
    host_write = write;
    host_addr = address;
    host_wdata = data;
    host_wmask = '1;
    @(negedge clk);
    host_req = 1'b0;
    while (!host_ack) begin
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "lane_basic";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    folder = {case_root, "/", case_name, "/"};
    for (int i = 0; i < 20; i++) begin
      meta[i] = '1;
    end
    $readmemh({folder, "meta.hex"}, meta);
    periods = int'(meta[0]);
    host_count = int'(meta[1]);
    record_count = int'(meta[2]);
    stamp_base = {meta[4][3:0], meta[3]};
    kill_period = int'(meta[6]);
    kill_channel = meta[7][9:8];
    kill_phase = int'(meta[7][5:0]);
    hold_start = longint'(meta[8]);
    hold_end = hold_start + longint'(meta[9]);
    sweep_start = (meta[10] == '1) ? -1 : longint'(meta[10]);
    sweep_count = int'(meta[11][15:12]);
    sweep_left = sweep_count;
    sweep_write = meta[11][8];
    sweep_address = meta[11][5:0];
    sweep_before = {meta[13], meta[12]};
    sweep_after = {meta[15], meta[14]};
    sweep_next = 1'b0;
    sweep_outstanding = 1'b0;
    $readmemh({folder, "host.hex"}, host_words, 0, host_count - 1);
    $readmemh({folder, "samples.hex"}, samples, 0, 4 * periods - 1);
    if (record_count > 0) begin
      $readmemh({folder, "records.hex"}, records, 0, record_count - 1);
    end
    $readmemh({folder, "memory.hex"}, memory);
    landings = meta[16] != '1;
    reset_period = (meta[18] == '1) ? (1 << 30) : int'(meta[18]);
    reset_phase = int'(meta[19]);
    second_period = 1 << 30;
    first_pending = '0;
    if (landings) begin
      count_none = int'(meta[16]);
      count_before = int'(meta[17]);
      if (count_none > 0) begin
        $readmemh({folder, "records_none.hex"}, records_none, 0, count_none - 1);
      end
      if (count_before > 0) begin
        $readmemh({folder, "records_before.hex"}, records_before, 0, count_before - 1);
      end
      $readmemh({folder, "memory_none.hex"}, memory_none);
      $readmemh({folder, "memory_before.hex"}, memory_before);
    end

    seen = 0;
    errors = 0;
    batches = 0;
    first_period = 1 << 30;
    rst_n = 1'b0;
    scan_en = 1'b0;
    release_period = '0;
    sample_valid = '0;
    sample_value = '0;
    chan_enable = '0;
    hold = 1'b0;
    flush = 1'b0;
    chan_flush = '0;
    host_req = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    host_wmask = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < host_count; i++) begin
      host_access(1'b1, host_words[i][69:64], host_words[i][63:0]);
    end
    host_access(1'b0, host_words[0][69:64], '0);
    if (host_rdata !== host_words[0][63:0]) begin
      $error("host read back %h, expected %h", host_rdata, host_words[0][63:0]);
      errors++;
    end

    while (phase != 6'd0) begin
      @(negedge clk);
    end
    @(negedge clk);
    while (phase != 6'd0) begin
      @(negedge clk);
    end
    first_period = period_index;

    // one case period per loop, inputs change in the phase 0 cycle
    for (int n = 0; n < periods; n++) begin
      logic [3:0] falling;
      falling = '0;
      // the lane cases have no clear, so the stamp history is the count four periods back
      release_period = stamp_base + 36'(n) - 36'd4;
      for (int k = 0; k < 4; k++) begin
        logic [15:0] word;
        word = samples[4 * n + k];
        falling[k] = chan_enable[k] && !word[15];
        chan_enable[k] = word[15];
        sample_valid[k] = word[14];
        sample_value[k] = word[13:0];
      end
      if (n == reset_period) begin
        reset_and_reload();
        continue;
      end
      if (n == kill_period && kill_phase == 0) begin
        chan_flush[kill_channel] = 1'b1;
      end
      hold = hold_at(64 * n);
      flush = 64 * n == hold_end;
      for (int c = 1; c < 64; c++) begin
        @(negedge clk);
        chan_flush = '0;
        // a disabled channel is flushed after its last write-back and before its next release point
        for (int k = 0; k < 4; k++) begin
          if (c == 16 * k + 8 && falling[k]) begin
            chan_flush[k] = 1'b1;
          end
        end
        if (n == kill_period && c == kill_phase) begin
          chan_flush[kill_channel] = 1'b1;
        end
        hold = hold_at(64 * n + c);
        flush = (c == 4 && n == int'(meta[5])) || 64 * n + c == hold_end;
      end
      @(negedge clk);
      chan_flush = '0;
      flush = 1'b0;
      hold = 1'b0;
    end
    sample_valid = '0;
    repeat (3 * 64) @(negedge clk);

    if (sweep_start >= 0 && (sweep_left != 0 || sweep_outstanding)) begin
      $error("%0d host accesses not made, %0d outstanding", sweep_left, sweep_outstanding);
      errors++;
    end
    if (landings) begin
      // the host write may stand, land before the update of its period or be overwritten
      if (outcome(records, record_count, memory)) begin
        $display("the host write stands after the update of its period");
      end else if (outcome(records_none, count_none, memory_none)) begin
        $display("the host write is overwritten by the update of its period");
      end else if (outcome(records_before, count_before, memory_before)) begin
        $display("the host write lands before the update of its period");
      end else begin
        $error("records and state words match none of the three landings of the host write");
        errors++;
      end
    end else begin
      if (first_pending != '0) begin
        $error("channels %b ran no first update after the reset", first_pending);
        errors++;
      end
      if (seen != record_count) begin
        $error("%0d records seen, %0d expected", seen, record_count);
        errors++;
      end
      for (int i = 0; i < 64; i++) begin
        if (u_sram.words[i] !== memory[i]) begin
          $error("state word %0d: %h, expected %h", i, u_sram.words[i], memory[i]);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("%s: %0d records and 64 state words match the model", case_name, seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
