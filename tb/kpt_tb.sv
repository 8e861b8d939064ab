`timescale 1ns/1ps
module kpt_tb;
  import kpt_tb_pkg::*;

  // clocks and resets
  real clk_period_ns = 8.0;
  real ctrl_period_ns = 40.15;
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  // ports of the design
  logic [17:0] sample_data [PARTITIONS];
  logic [PARTITIONS-1:0] sample_valid = '0;
  wire [PARTITIONS-1:0] sample_ready;
  logic [65:0] raw_in = '0;
  wire [65:0] raw_out;
  wire [63:0] event_data;
  wire event_valid;
  logic event_ready = 1'b0;
  logic time_sync = 1'b0;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  kpt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .sample0_data(sample_data[0]),
    .sample0_valid(sample_valid[0]),
    .sample0_ready(sample_ready[0]),
    .sample1_data(sample_data[1]),
    .sample1_valid(sample_valid[1]),
    .sample1_ready(sample_ready[1]),
    .sample2_data(sample_data[2]),
    .sample2_valid(sample_valid[2]),
    .sample2_ready(sample_ready[2]),
    .sample3_data(sample_data[3]),
    .sample3_valid(sample_valid[3]),
    .sample3_ready(sample_ready[3]),
    .raw_in(raw_in),
    .raw_out(raw_out),
    .event_data(event_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .time_sync(time_sync),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_f491;
  int failures = 0;
  longint cycle = 0;
  bit armed = 0;
  bit powered_up = 0;
  longint phase_origin = 0;
  longint period_zero = 0;
  int order_decreases_allowed = 0;
  real watchdog_ns = 1.0e6;
  real reset_asserted_ns = 0.0;
  int lanes = 0;

  // The design's assertions wait for the power-up reset. From a random state a
  // synchronized reset can start low and give its flops no edge, so they clear
  // only at the first clock edge, where the assertions would judge that state.
  initial begin
    $assertoff(0, dut);
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.0;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ctrl_clk starts at a seed-dependent offset and runs slightly off 40 ns so that its edges sweep across clk
  initial begin
    int unsigned clock_seed;
    if (!$value$plusargs("seed=%d", clock_seed)) begin
      clock_seed = 1;
    end
    ctrl_offset_ns = 1.3 + real'(clock_seed % 17) * 1.7;
    #(ctrl_offset_ns);
    forever begin
      #(ctrl_period_ns / 2.0);
      ctrl_clk = ~ctrl_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0t in test %s", $time, test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

  // helpers
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    end
  endfunction

  function automatic int phase_of(longint at_cycle);
    return int'(((at_cycle - phase_origin) % PERIOD_CYCLES + PERIOD_CYCLES) % PERIOD_CYCLES);
  endfunction

  function automatic bit ctrl_domain_address(logic [15:0] address);
    return address == REG_ID || address == REG_SCRATCH;
  endfunction

  // the state memory is never cleared, so a word that nobody wrote reads unknown
  function automatic bit state_memory_address(logic [15:0] address);
    return address[15:12] >= 4'h1 && address[15:12] <= 4'h4 && address[11:10] != 2'b00 && address[9] == 1'b0;
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // raw capture bus, two stages without reset
  logic [65:0] raw_previous;
  int raw_driven = 0;

  always @(negedge clk) begin
    if (raw_driven >= 2 && raw_out !== raw_previous) begin
      fail($sformatf("raw_out %h, expected %h two cycles after raw_in", raw_out, raw_previous));
    end
    raw_previous = raw_in;
    raw_in = 66'({random_next(), random_next(), random_next()});
    if (raw_driven < 2) begin
      raw_driven++;
    end
  end

  // ports while rst_n is asserted and for two edges after its release
  int edges_since_reset = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_since_reset <= 0;
    end
    else if (edges_since_reset < 1000) begin
      edges_since_reset <= edges_since_reset + 1;
    end
  end

  always @(negedge clk) begin
    // judged a moment after the edge, so that a reset asserted at the edge has reached the port flops
    #0.1;
    if (armed) begin
      if (!rst_n || (edges_since_reset < 3 && !scan_mode)) begin
        if (sample_ready !== '0) begin
          fail($sformatf("sample_ready %b while the clk domain is in reset", sample_ready));
        end
        if (event_valid !== 1'b0) begin
          fail("event_valid while the clk domain is in reset");
        end
      end
      else begin
        if ($isunknown(sample_ready)) begin
          fail($sformatf("sample_ready unknown (%b)", sample_ready));
        end
        if ($isunknown(event_valid)) begin
          fail("event_valid unknown");
        end
        if (event_valid === 1'b1 && $isunknown(event_data)) begin
          fail($sformatf("event_data unknown (%h)", event_data));
        end
      end
    end
  end

  // outputs change only at a rising edge of their clock, or when their reset asserts
  real ctrl_offset_ns = 0.0;

  function automatic bit at_rising_edge(real period, real first_rise);
    real phase;
    phase = $realtime - first_rise;
    phase = phase - period * $floor(phase / period);
    return phase < 0.001 || period - phase < 0.001;
  endfunction

  always @(sample_ready or event_valid or event_data) begin
    if (armed && rst_n && !scan_mode && !at_rising_edge(clk_period_ns, clk_period_ns / 2.0)) begin
      fail("a clk-domain output changed away from a rising edge of clk");
    end
  end

  always @(reg_ack or reg_rdata) begin
    if (armed && ctrl_rst_n && !scan_mode && !at_rising_edge(ctrl_period_ns, ctrl_offset_ns + ctrl_period_ns / 2.0)) begin
      fail("a ctrl_clk-domain output changed away from a rising edge of ctrl_clk");
    end
  end

  // ports that lead into a domain close as soon as its reset asserts
  // The power-up assertion is left out: from a random state a synchronized
  // reset can start low, so its flops see no edge and clear at the first clock.
  always @(negedge rst_n) begin
    automatic bit judged = powered_up;
    #0.5;
    if (judged && (sample_ready !== '0 || event_valid !== 1'b0)) begin
      fail($sformatf("sample_ready %b, event_valid %b just after rst_n asserted", sample_ready, event_valid));
    end
  end

  always @(negedge ctrl_rst_n) begin
    automatic bit judged = powered_up;
    #0.5;
    if (judged && reg_ack !== 1'b0) begin
      fail("reg_ack high just after ctrl_rst_n asserted");
    end
  end

  // register port protocol
  logic reg_ack_last = 1'b0;
  bit request_acked = 0;
  int acks_in_reset_window = 0;

  // sampled just after the rising edge, before the host reacts at the falling edge
  always @(posedge ctrl_clk) begin
    #1;
    if (armed) begin
      if (!ctrl_rst_n && reg_ack !== 1'b0) begin
        fail("reg_ack high while ctrl_rst_n is asserted");
      end
      if (ctrl_rst_n && $isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && reg_ack_last !== 1'b1) begin
        if (!reg_req) begin
          fail("reg_ack rose without a request");
        end
        if (request_acked) begin
          fail("second reg_ack for one request");
        end
        // a reply already crossing back when rst_n asserts still arrives until the ctrl half's synchronizer sees the reset
        if (!rst_n && !ctrl_domain_address(reg_addr)) begin
          if ($realtime - reset_asserted_ns > 3.0 * ctrl_period_ns) begin
            fail($sformatf("access to %h acknowledged while rst_n is asserted (%0.1f ns after its assertion)", reg_addr, $realtime - reset_asserted_ns));
          end
          else begin
            acks_in_reset_window++;
          end
        end
        if (!reg_write && !state_memory_address(reg_addr) && $isunknown(reg_rdata)) begin
          fail($sformatf("reg_rdata unknown for a read of %h", reg_addr));
        end
        if (reg_write && reg_rdata !== 32'h0) begin
          fail($sformatf("reg_rdata %h for a write of %h, expected 0", reg_rdata, reg_addr));
        end
        request_acked = 1;
      end
      if (!reg_req) begin
        request_acked = 0;
      end
    end
    reg_ack_last = reg_ack;
  end

  // register access, done stays 0 when ctrl_rst_n makes the host abandon it
  int register_accesses = 0;
  longint last_request_cycle = 0;
  longint last_ack_cycle = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, input bit immediate, output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    waited = 0;
    while (reg_ack !== 1'b0 && ctrl_rst_n && waited < REGISTER_TIMEOUT_CYCLES) begin
      @(negedge ctrl_clk);
      waited++;
    end
    if (!immediate) begin
      @(negedge ctrl_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    last_request_cycle = cycle;
    waited = 0;
    forever begin
      @(negedge ctrl_clk);
      if (!ctrl_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > REGISTER_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    last_ack_cycle = cycle;
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && ctrl_rst_n) begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high after the request of %h", address));
        return;
      end
    end
    register_accesses++;
    done = 1;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, 1'b0, ignored, done);
    if (!done) begin
      fail($sformatf("write of %h abandoned", address));
    end
    note_write(address, data);
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, 1'b0, data, done);
    if (!done) begin
      fail($sformatf("read of %h abandoned", address));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
    end
  endtask

  // channel enables as written by the host
  logic [11:0] enables_written [PARTITIONS];

  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (address == partition_address(p, PART_CHAN_ENABLE) || address == (REG_BROADCAST | 16'(PART_CHAN_ENABLE))) begin
        enables_written[p] = data[11:0];
      end
    end
  endfunction

  function automatic void forget_enables();
    for (int p = 0; p < PARTITIONS; p++) begin
      enables_written[p] = '0;
    end
  endfunction

  // reset pulses
  // asserted off the falling edge, where the bench's monitors sample
  task automatic assert_resets(bit clk_domain, bit ctrl_domain);
    #0.7;
    if (clk_domain) begin
      rst_n = 1'b0;
      reset_asserted_ns = $realtime;
    end
    if (ctrl_domain) begin
      ctrl_rst_n = 1'b0;
    end
    order_decreases_allowed++;
    if (clk_domain) begin
      forget_enables();
    end
  endtask

  task automatic reset_pulse(bit clk_domain, bit ctrl_domain);
    real length;
    length = 0.0;
    if (clk_domain && RESET_MIN_NS > length) begin
      length = RESET_MIN_NS;
    end
    if (ctrl_domain && CTRL_RESET_MIN_NS > length) begin
      length = CTRL_RESET_MIN_NS;
    end
    assert_resets(clk_domain, ctrl_domain);
    #(length);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  endtask

  task automatic reset_all();
    #1;
    assert_resets(1'b1, 1'b1);
    armed = 1;
    #(RESET_MIN_NS + CTRL_RESET_MIN_NS + 3.3);
    rst_n = 1'b1;
    #(7.9);
    ctrl_rst_n = 1'b1;
    powered_up = 1;
    macro_checks_enabled = 1;
    $asserton(0, dut);
    wait_cycles(8);
    if (lanes == 0) begin
      probe_lanes();
    end
  endtask

  // a lane window beyond the lanes built reads 0, so a word that keeps its value marks a lane
  task automatic probe_lanes();
    logic [31:0] saved;
    logic [31:0] data;
    logic [15:0] address;
    lanes = 1;
    for (int lane = 1; lane < 3; lane++) begin
      address = partition_address(0, 12'(16'h400 * (lane + 1) + 16'h01e));
      reg_read_word(address, saved);
      reg_write_word(address, 32'h5a5a_a5a5);
      reg_read_word(address, data);
      if (data === 32'h5a5a_a5a5) begin
        lanes = lane + 1;
        reg_write_word(address, saved);
      end
    end
    $display("lanes per partition: %0d", lanes);
  endtask

  // case files
  logic [31:0] case_meta [0:9];
  logic [47:0] case_regs [0:MAX_CONFIG_WRITES-1];
  logic [15:0] case_samples [0:MAX_SAMPLE_LINES-1];
  logic [15:0] case_syncs [0:MAX_SYNCS-1];
  logic [63:0] case_midregs [0:MAX_MIDREGS-1];
  logic [63:0] case_events [0:MAX_EVENTS-1];
  logic [47:0] case_reads [0:MAX_READS-1];
  string case_root = "tests/cases/";
  string case_name = "";
  int case_periods = 0;
  int case_writes = 0;
  int case_event_count = 0;
  int case_read_count = 0;
  int case_sync_count = 0;
  int case_midreg_count = 0;
  int case_guard = 2;
  bit case_stalls = 0;
  logic [COUNT_BITS-1:0] case_start = '0;
  logic [COUNT_BITS-1:0] count_base = '0;

  task automatic load_case(string name);
    string folder;
    folder = {case_root, name, "/"};
    case_name = name;
    for (int i = 0; i < 10; i++) begin
      case_meta[i] = 'x;
    end
    $readmemh({folder, "meta.hex"}, case_meta);
    if ($isunknown(case_meta[9])) begin
      fail($sformatf("case %s: meta.hex is missing or short", name));
      return;
    end
    case_periods = int'(case_meta[0]);
    case_writes = int'(case_meta[1]);
    case_event_count = int'(case_meta[2]);
    case_read_count = int'(case_meta[3]);
    case_sync_count = int'(case_meta[4]);
    case_midreg_count = int'(case_meta[5]);
    case_guard = int'(case_meta[6]);
    case_stalls = case_meta[7][0];
    case_start = {case_meta[9][3:0], case_meta[8]};
    count_base = case_start;
    if (case_writes > MAX_CONFIG_WRITES || case_periods * 48 > MAX_SAMPLE_LINES || case_event_count > MAX_EVENTS
        || case_read_count > MAX_READS || case_sync_count > MAX_SYNCS || case_midreg_count > MAX_MIDREGS) begin
      fail($sformatf("case %s exceeds the bench's capacities", name));
      return;
    end
    if (case_writes > 0) begin
      $readmemh({folder, "regs.hex"}, case_regs);
    end
    if (case_periods > 0) begin
      $readmemh({folder, "samples.hex"}, case_samples);
    end
    if (case_sync_count > 0) begin
      $readmemh({folder, "syncs.hex"}, case_syncs);
    end
    if (case_midreg_count > 0) begin
      $readmemh({folder, "midregs.hex"}, case_midregs);
    end
    if (case_event_count > 0) begin
      $readmemh({folder, "events.hex"}, case_events);
    end
    if (case_read_count > 0) begin
      $readmemh({folder, "reads.hex"}, case_reads);
    end
    if (case_shift != 0) begin
      shift_case();
    end
    if (quiet_channel >= 0) begin
      silence_channel();
    end
    if (case_start != '0 && !count_preset_built) begin
      rebase_case();
    end
    $display("case %s: %0d periods, %0d writes, %0d events, %0d reads, %0d syncs, %0d mid-run writes, G %0d, stalls %0d, shifted by %0d, quiet channel %0d",
             name, case_periods, case_writes, case_event_count, case_read_count, case_sync_count, case_midreg_count, case_guard, case_stalls,
             case_shift, quiet_channel);
  endtask

  // a case played with the samples and configuration of partition p in partition p + case_shift, and of
  // lane-local channel k in channel k + case_shift of the same lane
  int case_shift = 0;

  function automatic int shifted_channel(int channel);
    return (channel / 4) * 4 + (channel % 4 + case_shift) % 4;
  endfunction

  function automatic logic [11:0] shifted_enables(logic [11:0] enables);
    logic [11:0] moved;
    for (int c = 0; c < CHANNELS_PER_PARTITION; c++) begin
      moved[shifted_channel(c)] = enables[c];
    end
    return moved;
  endfunction

  // state memory words through a lane window or the all-lanes alias carry the channel in offset bits 6:5
  function automatic bit state_word_offset(logic [11:0] offset);
    return (offset[11:9] == 3'b001 && offset[8:7] == 2'b00) || (offset[11:10] != 2'b00 && offset[9:7] == 3'b000);
  endfunction

  function automatic bit lane_spectrum_address(logic [15:0] address);
    return address[15:12] >= 4'h1 && address[15:12] <= 4'h4 && address[11:10] != 2'b00 && address[9];
  endfunction

  function automatic logic [47:0] shifted_access(logic [47:0] access);
    logic [15:0] address;
    logic [31:0] data;
    address = access[47:32];
    data = access[31:0];
    if (address[15:12] >= 4'h1 && address[15:12] <= 4'h5) begin
      if (address[11:0] == PART_CHAN_ENABLE) begin
        data[11:0] = shifted_enables(data[11:0]);
      end
      if (state_word_offset(address[11:0])) begin
        address[6:5] = 2'((int'(address[6:5]) + case_shift) % 4);
      end
    end
    if (address[15:12] >= 4'h1 && address[15:12] <= 4'h4) begin
      address = partition_address((int'(address[15:12]) - 1 + case_shift) % PARTITIONS, address[11:0]);
    end
    else if (address[15:2] == REG_DROP_COUNT[15:2]) begin
      address = REG_DROP_COUNT + 16'((int'(address[1:0]) + case_shift) % PARTITIONS);
    end
    return {address, data};
  endfunction

  function automatic logic [45:0] event_key(logic [63:0] data);
    return {data[39:0], data[63:58]};
  endfunction

  logic [47:0] reads_unshifted [0:MAX_READS-1];

  task automatic shift_case();
    logic [15:0] lines [PARTITIONS * CHANNELS_PER_PARTITION];
    logic [15:0] fields [4];
    logic [15:0] moved [4];
    logic [63:0] moving;
    int channel;
    int other;
    int kept;
    int j;
    if (case_sync_count != 0) begin
      fail($sformatf("case %s has time_sync pulses, so its events cannot be put in order again", case_name));
    end
    for (int i = 0; i < case_writes; i++) begin
      case_regs[i] = shifted_access(case_regs[i]);
    end
    for (int i = 0; i < case_midreg_count; i++) begin
      case_midregs[i][47:0] = shifted_access(case_midregs[i][47:0]);
    end

    // both halves of a lane spectrum word are needed to move its channel fields
    for (int i = 0; i < case_read_count; i++) begin
      reads_unshifted[i] = case_reads[i];
    end
    kept = 0;
    for (int i = 0; i < case_read_count; i++) begin
      if (!lane_spectrum_address(reads_unshifted[i][47:32])) begin
        case_reads[kept] = shifted_access(reads_unshifted[i]);
        kept++;
        continue;
      end
      if (reads_unshifted[i][32]) begin
        continue;
      end
      other = -1;
      for (int k = 0; k < case_read_count; k++) begin
        if (reads_unshifted[k][47:32] == (reads_unshifted[i][47:32] | 16'h1)) begin
          other = k;
        end
      end
      if (other < 0) begin
        continue;
      end
      fields = '{reads_unshifted[i][15:0], reads_unshifted[i][31:16], reads_unshifted[other][15:0], reads_unshifted[other][31:16]};
      for (int c = 0; c < 4; c++) begin
        moved[(c + case_shift) % 4] = fields[c];
      end
      case_reads[kept] = shifted_access({reads_unshifted[i][47:32], moved[1], moved[0]});
      case_reads[kept + 1] = shifted_access({reads_unshifted[i][47:32] | 16'h1, moved[3], moved[2]});
      kept += 2;
    end
    case_read_count = kept;

    for (int n = 0; n < case_periods; n++) begin
      for (int k = 0; k < PARTITIONS * CHANNELS_PER_PARTITION; k++) begin
        lines[k] = case_samples[n * PARTITIONS * CHANNELS_PER_PARTITION + k];
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int c = 0; c < CHANNELS_PER_PARTITION; c++) begin
          case_samples[(n * PARTITIONS + (p + case_shift) % PARTITIONS) * CHANNELS_PER_PARTITION + shifted_channel(c)] =
            lines[p * CHANNELS_PER_PARTITION + c];
        end
      end
    end

    // new channel numbers, then the merge order again: timestamp, then channel
    for (int i = 0; i < case_event_count; i++) begin
      channel = int'(case_events[i][63:58]);
      channel = ((channel / CHANNELS_PER_PARTITION + case_shift) % PARTITIONS) * CHANNELS_PER_PARTITION
                + shifted_channel(channel % CHANNELS_PER_PARTITION);
      case_events[i][63:58] = 6'(channel);
    end
    for (int i = 1; i < case_event_count; i++) begin
      moving = case_events[i];
      j = i - 1;
      while (j >= 0 && event_key(case_events[j]) > event_key(moving)) begin
        case_events[j + 1] = case_events[j];
        j--;
      end
      case_events[j + 1] = moving;
    end
  endtask

  // without the count preset the case runs from count 0, and its timestamps move with it
  task automatic rebase_case();
    for (int i = 0; i < case_event_count; i++) begin
      case_events[i][39:4] = case_events[i][39:4] - case_start;
    end
    count_base = '0;
  endtask

  // one lane-local channel of every partition gets no samples, so its coefficient words can differ from its neighbours'
  int quiet_channel = -1;

  task automatic silence_channel();
    int kept;
    for (int n = 0; n < case_periods; n++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        case_samples[(n * PARTITIONS + p) * CHANNELS_PER_PARTITION + quiet_channel][14] = 1'b0;
      end
    end
    kept = 0;
    for (int i = 0; i < case_event_count; i++) begin
      if (int'(case_events[i][63:58]) % CHANNELS_PER_PARTITION != quiet_channel) begin
        case_events[kept] = case_events[i];
        kept++;
      end
    end
    case_event_count = kept;

    // the spectra lose the quiet channel's records
    case_read_count = 0;
  endtask

  // every field of words 12 and 13 unlike the cases' own, and still valid coefficients
  task automatic write_quiet_coefficients();
    logic [15:0] base;
    base = REG_BROADCAST | 16'(12'h200 + 12'(32 * quiet_channel + 24));
    reg_write_word(base, 32'h2000_0800);
    reg_write_word(base + 16'd1, 32'h39a2_0123);
    reg_write_word(base + 16'd2, 32'h0000_4000);
    reg_write_word(base + 16'd3, 32'h0000_7fff);
  endtask

  // events
  typedef enum int {EVENTS_IGNORE, EVENTS_NONE, EVENTS_COMPARE, EVENTS_PREFIX} event_mode_t;
  event_mode_t event_mode = EVENTS_IGNORE;
  bit stall_events = 0;
  bit events_blocked = 0;
  int stall_left = 0;
  int events_seen = 0;
  int events_compared = 0;
  int event_mismatches = 0;
  int prefix_count = 0;
  logic [45:0] last_event_key = '0;
  bit have_last_event = 0;

  function automatic string describe_event(logic [63:0] data);
    return $sformatf("%h (channel %0d pileup %0d overflow %0d energy %0d period %0d fraction %0d)",
                     data, data[63:58], data[57], data[56], data[55:40], data[39:4], data[3:0]);
  endfunction

  function automatic void take_event(logic [63:0] data);
    logic [45:0] key;
    key = {data[39:4], data[3:0], data[63:58]};
    if (data[63:58] >= 6'd48) begin
      fail($sformatf("event with channel %0d", data[63:58]));
    end
    if (have_last_event && key <= last_event_key) begin
      if (key[45:10] < last_event_key[45:10] && order_decreases_allowed > 0) begin
        order_decreases_allowed--;
      end
      else begin
        fail($sformatf("event out of timestamp order: %s after %h", describe_event(data), last_event_key));
      end
    end
    last_event_key = key;
    have_last_event = 1;
    if (int'(data[63:58]) == watch_channel && int'(data[39:4]) >= watch_period) begin
      fail($sformatf("event of disabled channel %0d: %s", watch_channel, describe_event(data)));
    end
    case (event_mode)
      EVENTS_NONE: begin
        fail($sformatf("event where none may leave: %s", describe_event(data)));
      end
      EVENTS_COMPARE, EVENTS_PREFIX: begin
        int limit;
        limit = event_mode == EVENTS_COMPARE ? case_event_count : prefix_count;
        if (events_compared < limit) begin
          if (data !== case_events[events_compared]) begin
            event_mismatches++;
            if (event_mismatches <= 10) begin
              fail($sformatf("event %0d of case %s: got %s, expected %s", events_compared, case_name,
                             describe_event(data), describe_event(case_events[events_compared])));
            end
          end
          events_compared++;
        end
        else if (event_mode == EVENTS_COMPARE) begin
          fail($sformatf("event beyond the %0d expected: %s", case_event_count, describe_event(data)));
        end
      end
      default: begin
      end
    endcase
    events_seen++;
  endfunction

  always @(negedge clk) begin
    logic ready;
    ready = 1'b1;
    if (stall_events) begin
      if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end
      else if (random_next() % 16 == 0) begin
        stall_left = (random_next() % 8 == 0) ? random_range(40, 160) : random_range(1, 12);
      end
    end
    if (events_blocked) begin
      ready = 1'b0;
    end
    event_ready = ready;
    if (armed && rst_n && event_valid === 1'b1 && ready) begin
      take_event(event_data);
    end
  end

  // samples
  bit traffic_stop = 0;
  bit late_samples_allowed = 0;
  longint window_start = 0;
  longint window_end = 0;
  int samples_in_window = 0;
  int samples_accepted = 0;
  int late_samples = 0;

  task automatic drive_partition(int partition, int first_period, int last_period);
    for (int n = first_period; n < last_period && !traffic_stop; n++) begin
      longint period_start;
      period_start = period_zero + longint'(n) * PERIOD_CYCLES;
      wait_cycle(period_start + SAMPLE_FIRST_PHASE);
      for (int channel = 0; channel < CHANNELS_PER_PARTITION && !traffic_stop; channel++) begin
        logic [15:0] line;
        line = case_samples[(n * PARTITIONS + partition) * CHANNELS_PER_PARTITION + channel];
        if (line[14]) begin
          bit abandoned;
          abandoned = 0;
          sample_data[partition] = {4'(channel), line[13:0]};
          sample_valid[partition] = 1'b1;
          while (sample_ready[partition] !== 1'b1 && !abandoned && !traffic_stop) begin
            @(negedge clk);
            if (cycle >= period_start + 56) begin
              abandoned = 1;
            end
          end
          if (abandoned || traffic_stop) begin
            late_samples++;
            if (!late_samples_allowed) begin
              fail($sformatf("partition %0d: sample of channel %0d of period %0d not taken by phase 56", partition, channel, n));
            end
            break;
          end
          if (cycle - period_start > SAMPLE_LAST_PHASE && !late_samples_allowed) begin
            fail($sformatf("partition %0d: sample of channel %0d of period %0d taken at phase %0d", partition, channel, n, cycle - period_start));
          end
          samples_accepted++;
          if (cycle >= window_start && cycle < window_end && channel < 4 * lanes) begin
            samples_in_window++;
          end
          @(negedge clk);
        end
      end
      sample_valid[partition] = 1'b0;
    end
    sample_valid[partition] = 1'b0;
  endtask

  task automatic drive_samples(int first_period, int last_period);
    fork
      drive_partition(0, first_period, last_period);
      drive_partition(1, first_period, last_period);
      drive_partition(2, first_period, last_period);
      drive_partition(3, first_period, last_period);
    join
  endtask

  // time_sync
  task automatic pulse_time_sync(output longint sampled_edge);
    time_sync = 1'b1;
    sampled_edge = cycle + 1;
    @(negedge clk);
    time_sync = 1'b0;
  endtask

  task automatic restart_time_base();
    longint edge_e;
    @(negedge clk);
    pulse_time_sync(edge_e);
    phase_origin = edge_e + 3;
    order_decreases_allowed++;
  endtask

  task automatic clear_period_count();
    longint edge_e;
    longint boundary;
    @(negedge clk);
    pulse_time_sync(edge_e);
    boundary = edge_e + 3;
    while (phase_of(boundary) != 0) begin
      boundary++;
    end
    period_zero = boundary;
    order_decreases_allowed++;
  endtask

  task automatic apply_syncs();
    for (int i = 0; i < case_sync_count && !traffic_stop; i++) begin
      longint at;
      longint edge_e;
      at = period_zero + longint'(case_syncs[i][15:6]) * PERIOD_CYCLES + case_syncs[i][5:0];
      wait_cycle(at);
      if (cycle != at) begin
        fail($sformatf("time_sync %0d missed its cycle", i));
      end
      pulse_time_sync(edge_e);
      order_decreases_allowed++;
    end
  endtask

  // TIME_LO after the restart lies between the counts at request and acknowledge
  task automatic check_time_base();
    logic [31:0] value;
    longint low;
    longint high;
    reg_read_word(REG_TIME_LO, value);
    low = (last_request_cycle - phase_origin) / PERIOD_CYCLES - 1;
    high = (last_ack_cycle - phase_origin) / PERIOD_CYCLES + 1;
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("TIME_LO %0d after the restart, expected %0d to %0d", value, low, high));
    end
  endtask

  // TIME_LO, then TIME_HI with the bits 35:32 that the TIME_LO read copied, both
  // from one count between the request and the acknowledge of the TIME_LO read
  longint time_checks_from = -1;
  longint time_checks_to = -1;
  int time_pairs = 0;
  int time_pairs_wrapped = 0;

  task automatic check_time_pair();
    logic [31:0] low;
    logic [31:0] high;
    logic [COUNT_BITS-1:0] value;
    longint first;
    longint last;
    bit found;
    reg_read_word(REG_TIME_LO, low);
    first = (last_request_cycle - period_zero) / PERIOD_CYCLES - 1;
    last = (last_ack_cycle - period_zero) / PERIOD_CYCLES + 1;
    reg_read_word(REG_TIME_HI, high);
    value = {high[3:0], low};
    found = 0;
    for (longint n = first; n <= last; n++) begin
      if (value == count_base + COUNT_BITS'(n)) begin
        found = 1;
      end
    end
    if (!found || high[31:4] != '0) begin
      fail($sformatf("TIME_HI, TIME_LO %h %h, expected the count of period %0d to %0d (%h to %h)", high, low, first, last,
                     count_base + COUNT_BITS'(first), count_base + COUNT_BITS'(last)));
    end
    time_pairs++;
    if (value < count_base) begin
      time_pairs_wrapped++;
    end
  endtask

  // restart, configuration writes and count clear
  task automatic start_case(string name);
    load_case(name);
    restart_time_base();
    wait_cycles(4);
    write_case_registers(1'b0);
    check_time_base();
    begin_case();
  endtask

  // with keep_enables the enables already written stand, and the case must ask for the same ones
  task automatic write_case_registers(bit keep_enables);
    logic [15:0] address;
    for (int i = 0; i < case_writes; i++) begin
      address = case_regs[i][47:32];
      if (keep_enables && enable_address(address)) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if ((address == partition_address(p, PART_CHAN_ENABLE) || address[15:12] == 4'h5) && enables_written[p] != case_regs[i][11:0]) begin
            fail($sformatf("case %s enables %h in partition %0d, not the %h already written", case_name, case_regs[i][11:0], p, enables_written[p]));
          end
        end
        continue;
      end
      reg_write_word(address, case_regs[i][31:0]);
    end
    if (quiet_channel >= 0) begin
      write_quiet_coefficients();
    end
  endtask

  function automatic bit enable_address(logic [15:0] address);
    return address[11:0] == PART_CHAN_ENABLE && address[15:12] >= 4'h1 && address[15:12] <= 4'h5;
  endfunction

  task automatic begin_case();
    clear_period_count();
    stall_events = case_stalls;
    events_compared = 0;
    event_mismatches = 0;
  endtask

  // mid-run writes at their phase, background accesses between them
  bit background_traffic = 0;
  bit registers_stop = 0;
  logic [31:0] scratch_value = 32'h0;

  task automatic background_access();
    logic [31:0] data;
    int choice;
    int partition;
    choice = random_range(0, 7);
    partition = random_range(0, PARTITIONS - 1);
    case (choice)
      0: reg_expect(REG_ID, ID_VALUE, '1, "ID");
      1: begin
        scratch_value = random_next();
        reg_write_word(REG_SCRATCH, scratch_value);
        reg_expect(REG_SCRATCH, scratch_value, '1, "SCRATCH");
      end
      2: reg_read_word(REG_STATUS, data);
      3: reg_read_word(REG_TIME_LO, data);
      4: begin
        reg_read_word(REG_EVENT_LEVEL, data);
        if (data > EVENT_LEVEL_MAX) begin
          fail($sformatf("EVENT_LEVEL %0d", data));
        end
      end
      5: reg_read_word(partition_address(partition, PART_STATUS), data);
      6: reg_expect(partition_address(partition, PART_CHAN_ENABLE), {20'h0, enables_written[partition]}, 32'h0000_0fff, "CHAN_ENABLE");
      default: reg_read_word(partition_address(partition, 12'(16'h400 * random_range(1, lanes) + random_range(0, 127))), data);
    endcase
  endtask

  task automatic register_traffic(int last_period);
    int next_midreg;
    next_midreg = 0;
    while (!registers_stop && !traffic_stop) begin
      longint due;
      due = -1;
      if (next_midreg < case_midreg_count) begin
        due = period_zero + longint'(case_midregs[next_midreg][63:48]) * PERIOD_CYCLES + MIDREG_PHASE;
      end
      if (due >= 0 && cycle >= due) begin
        reg_write_word(case_midregs[next_midreg][47:32], case_midregs[next_midreg][31:0]);
        next_midreg++;
      end
      else if (cycle >= time_checks_from && cycle < time_checks_to && (due < 0 || due - cycle > 2 * PERIOD_CYCLES)) begin
        check_time_pair();
      end
      else if (background_traffic && (due < 0 || due - cycle > 2 * PERIOD_CYCLES) && cycle < period_zero + longint'(last_period) * PERIOD_CYCLES) begin
        background_access();
      end
      else begin
        @(negedge clk);
      end
    end
    if (next_midreg < case_midreg_count && !traffic_stop) begin
      fail($sformatf("%0d mid-run writes not issued", case_midreg_count - next_midreg));
    end
  endtask

  // full case with every expected event in order, then the reads
  task automatic run_case(string name, bit with_background);
    start_case(name);
    play_case(with_background);
  endtask

  task automatic play_case(bit with_background);
    string name;
    int idle_periods;
    name = case_name;
    event_mode = EVENTS_COMPARE;
    window_start = period_zero;
    window_end = period_zero + longint'(case_periods) * PERIOD_CYCLES;
    samples_in_window = 0;
    background_traffic = with_background;
    registers_stop = 0;
    idle_periods = 8 * case_guard + 8;
    fork
      drive_samples(0, case_periods);
      apply_syncs();
      begin
        register_traffic(case_periods);
      end
      begin
        wait_cycle(period_zero + longint'(case_periods + idle_periods) * PERIOD_CYCLES);
        registers_stop = 1;
      end
    join
    background_traffic = 0;
    stall_events = 0;
    wait_cycles(2 * PERIOD_CYCLES);
    if (events_compared != case_event_count) begin
      fail($sformatf("case %s: %0d events, expected %0d", name, events_compared, case_event_count));
    end
    if (event_valid !== 1'b0) begin
      fail("event_valid still high after the case");
    end
    for (int i = 0; i < case_read_count; i++) begin
      reg_expect(case_reads[i][47:32], case_reads[i][31:0], '1, $sformatf("read %0d of case %s", i, name));
    end
    event_mode = EVENTS_IGNORE;
    $display("case %s: %0d events compared, %0d reads, %0d samples, %0d register accesses", name, events_compared, case_read_count, samples_accepted, register_accesses);
  endtask

  // first periods of a case, and the events whose step period is early enough to be complete
  task automatic start_prefix(string name, int periods);
    int threshold;
    start_case(name);
    if (case_sync_count != 0) begin
      fail($sformatf("case %s has time_sync pulses and cannot be cut short", name));
    end
    threshold = periods - 2 * case_guard - 2;
    prefix_count = 0;
    while (prefix_count < case_event_count && int'(case_events[prefix_count][39:4]) <= threshold) begin
      prefix_count++;
    end
    event_mode = EVENTS_PREFIX;
  endtask

  task automatic check_prefix();
    if (events_compared != prefix_count) begin
      fail($sformatf("case %s: %0d events of the first %0d expected", case_name, events_compared, prefix_count));
    end
  endtask

  // every channel disabled and the buffer empty
  task automatic check_disabled(string when);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_expect(partition_address(p, PART_CHAN_ENABLE), 32'h0, 32'h0000_0fff, {"CHAN_ENABLE ", when});
    end
    reg_expect(REG_EVENT_LEVEL, 32'h0, '1, {"EVENT_LEVEL ", when});
  endtask

  // BIST
  bit expected_fail [27];
  int expected_fail_address [27];
  bit bist_window = 0;
  longint bist_hold_end = 0;
  int bist_window_errors = 0;

  function automatic logic [15:0] bist_result_address(int index);
    if (index < 24) begin
      return partition_address(index / 6, PART_BIST_RESULT + 12'(index % 6));
    end
    return REG_BIST_RESULT + 16'(index - 24);
  endfunction

  always @(negedge clk) begin
    // the hold lasts at least as long as March C- on the 512x64, counted from the start request
    if (bist_window) begin
      if (sample_ready !== '0 && cycle < bist_hold_end) begin
        bist_window_errors++;
        if (bist_window_errors <= 5) begin
          fail($sformatf("sample_ready %b during BIST", sample_ready));
        end
      end
      if (event_valid !== 1'b0) begin
        bist_window_errors++;
        if (bist_window_errors <= 5) begin
          fail("event_valid during BIST");
        end
      end
    end
  end

  // one macro of the map: register, level, lane, memory
  function automatic string bist_macro_name(int index);
    string memory;
    if (index < 24) begin
      memory = "spectrum";
      if (index % 2 == 0) begin
        memory = "state";
      end
      return $sformatf("%h part%0d %0d %s", bist_result_address(index), index / 6, (index % 6) / 2, memory);
    end
    if (index == 26) begin
      return $sformatf("%h top - summed", bist_result_address(index));
    end
    return $sformatf("%h top - event%0d", bist_result_address(index), index - 24);
  endfunction

  longint bist_start_low = 0;
  longint bist_start_high = 0;

  task automatic run_bist();
    start_bist();
    finish_bist();
  endtask

  task automatic start_bist();
    bist_start_low = cycle;
    reg_write_word(REG_BIST_CTRL, 32'h1);
    bist_start_high = cycle;
    bist_hold_end = bist_start_low + MARCH_OPERATIONS_512;
    bist_window = 1;
    event_mode = EVENTS_NONE;
  endtask

  task automatic finish_bist();
    logic [31:0] status;
    logic [31:0] reported;
    longint start_low;
    longint start_high;
    longint done_low;
    longint done_high;
    longint polls;
    bit any_fail;
    any_fail = 0;
    for (int i = 0; i < 27; i++) begin
      any_fail = any_fail | expected_fail[i];
    end
    start_low = bist_start_low;
    start_high = bist_start_high;
    done_low = start_high;
    polls = 0;
    forever begin
      reg_read_word(REG_STATUS, status);
      polls++;
      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) begin
        break;
      end
      done_low = last_request_cycle;
      if (cycle - start_low > 4 * BIST_CYCLE_LIMIT) begin
        fail("BIST not done");
        break;
      end
    end
    done_high = cycle;
    bist_window = 0;
    if (status[STATUS_BIST_FAIL] !== any_fail) begin
      fail($sformatf("STATUS any-fail %b, expected %b", status[STATUS_BIST_FAIL], any_fail));
    end
    reg_read_word(REG_BIST_CYCLES, reported);
    reported = reported & 32'h0000_ffff;
    $display("FIGURE bist_cycles %0d", reported);
    $display("BIST: %0d cycles reported, bench sees %0d to %0d, %0d status polls", reported, done_low - start_high, done_high - start_low, polls);
    if (longint'(reported) < done_low - start_high - 4 || longint'(reported) > done_high - start_low + 4) begin
      fail($sformatf("BIST_CYCLES %0d outside the bench's count of %0d to %0d", reported, done_low - start_high, done_high - start_low));
    end
    if (reported < MARCH_OPERATIONS_512) begin
      fail($sformatf("BIST_CYCLES %0d below the %0d operations of March C- on 512 words", reported, MARCH_OPERATIONS_512));
    end
    if (reported > BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST_CYCLES %0d above %0d", reported, BIST_CYCLE_LIMIT));
    end
    for (int i = 0; i < 27; i++) begin
      logic [31:0] result;
      string verdict;
      reg_read_word(bist_result_address(i), result);

      // absent lanes have no macros, and their results read 0
      if (i < 24 && (i % 6) / 2 >= lanes) begin
        $display("BIST_MAP %s absent %0d", bist_macro_name(i), result[8:0]);
        if (result !== 32'h0) begin
          fail($sformatf("BIST result %0d (%h) of an absent lane reads %h", i, bist_result_address(i), result));
        end
        continue;
      end
      verdict = "fail";
      if (result[31] && !result[30]) begin
        verdict = "pass";
      end
      $display("BIST_MAP %s %s %0d", bist_macro_name(i), verdict, result[8:0]);
      if (!result[31]) begin
        fail($sformatf("BIST result %0d (%h) not done: %h", i, bist_result_address(i), result));
      end
      if (result[30] !== expected_fail[i]) begin
        fail($sformatf("BIST result %0d (%h): fail %b, expected %b (%h)", i, bist_result_address(i), result[30], expected_fail[i], result));
      end
      if (int'(result[8:0]) != (expected_fail[i] ? expected_fail_address[i] : 0)) begin
        fail($sformatf("BIST result %0d (%h): first failing address %0d, expected %0d", i, bist_result_address(i), result[8:0], expected_fail_address[i]));
      end
    end
  endtask

  // one stuck-at fault in every macro built, its polarity alternating with the macro and the seed
  task automatic arm_faults();
    string pattern;
    int depth;
    int address;
    for (int i = 0; i < 27; i++) begin
      expected_fail[i] = 0;
      expected_fail_address[i] = 0;
      fault_enable[i] = 0;
    end
    for (int i = 0; i < 27; i++) begin
      if (i < 24) begin
        if ((i % 6) / 2 >= lanes) begin
          continue;
        end
        depth = i % 2 == 0 ? 64 : 256;
        pattern = $sformatf("u_part%0d*lane?%0d*", i / 6, (i % 6) / 2);
        if (i % 2 == 0) begin
          pattern = {pattern, "state"};
        end
        else begin
          pattern = {pattern, "spectrum"};
        end
      end
      else begin
        depth = 512;
        pattern = $sformatf("u_event_buffer*macro?%0d*", i - 24);
        if (i == 26) begin
          pattern = "u_summed_spectrum*";
        end
      end
      address = random_range(1, depth - 1);
      set_fault(i, pattern, depth, address, random_range(0, 63), 1'((i + int'(seed)) % 2));
      expected_fail[i] = 1;
      expected_fail_address[i] = address;
      $display("BIST_FAULT %s %0d bit %0d stuck at %0d", bist_macro_name(i), address, fault_bit[i], fault_value[i]);
    end

    wait_cycles(4);
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (fault_enable[slot] && fault_matches[slot] != 1) begin
        fail($sformatf("fault pattern %s matches %0d macros of depth %0d", fault_instance[slot], fault_matches[slot], fault_depth[slot]));
      end
    end
  endtask

  // tests
  task automatic test_case(string name, bit with_background);
    reset_all();
    run_case(name, with_background);
  endtask

  // a second sample of a channel waits for the next period, channels 12 to 15 are dropped
  task automatic check_sample_cases(int partition);
    longint period_start;
    longint taken;
    int period;
    period = int'((cycle - period_zero) / PERIOD_CYCLES) + 2;
    period_start = period_zero + longint'(period) * PERIOD_CYCLES;
    wait_cycle(period_start + SAMPLE_FIRST_PHASE);
    for (int i = 0; i < 3; i++) begin
      sample_data[partition] = i == 2 ? {4'd13, 14'd1000} : {4'd3, 14'd1000 + 14'(i)};
      sample_valid[partition] = 1'b1;
      while (sample_ready[partition] !== 1'b1 && cycle < period_start + 3 * PERIOD_CYCLES) begin
        @(negedge clk);
      end
      taken = cycle;
      @(negedge clk);
      sample_valid[partition] = 1'b0;
      if (taken - period_start > SAMPLE_LAST_PHASE) begin
        fail($sformatf("sample %0d of the sequencer cases taken at phase %0d", i, taken - period_start));
      end

      // ready is registered, so the duplicate itself can still be transferred, and ready then stays low until the next period
      if (i == 1) begin
        if (taken < period_start + PERIOD_CYCLES) begin
          @(negedge clk);
          while (cycle < period_start + PERIOD_CYCLES) begin
            if (sample_ready[partition] !== 1'b0) begin
              fail($sformatf("sample_ready high at phase %0d after a second sample of channel 3 in one period", cycle - period_start));
              break;
            end
            @(negedge clk);
          end
        end
        period_start = period_start + PERIOD_CYCLES;
        wait_cycle(period_start + SAMPLE_FIRST_PHASE);
      end
    end
  endtask

  // a channel disabled in the period of its step never shows the record, which opens in the next period
  int watch_channel = -1;
  int watch_period = 0;

  task automatic check_disable_discards();
    int target;
    int channel;
    int step;
    int periods;
    int disable_cycles;
    bit clear;
    reg_write_word(REG_BROADCAST | 16'(PART_CHAN_ENABLE), 32'h0);
    periods = 40;
    start_prefix("workload", periods);

    // an event whose channel has no other event nearby
    target = -1;
    for (int i = 0; i < case_event_count && target < 0; i++) begin
      channel = int'(case_events[i][63:58]);
      step = int'(case_events[i][39:4]);
      clear = step >= 8 && step <= periods - 12;
      for (int j = 0; j < case_event_count; j++) begin
        if (j != i && int'(case_events[j][63:58]) == channel && int'(case_events[j][39:4]) >= step - 5 && int'(case_events[j][39:4]) <= step + 8) begin
          clear = 0;
        end
      end
      if (clear) begin
        target = i;
      end
    end
    if (target < 0) begin
      fail("no event of the workload suits the disable check");
      return;
    end
    channel = int'(case_events[target][63:58]);
    step = int'(case_events[target][39:4]);

    fork
      drive_samples(0, periods);
      begin
        wait_cycle(period_zero + longint'(step) * PERIOD_CYCLES + MIDREG_PHASE);
        event_mode = EVENTS_IGNORE;
        watch_channel = channel;
        watch_period = step;
        reg_write_word(partition_address(channel / 12, PART_CHAN_ENABLE), 32'h0fff & ~(32'h1 << (channel % 12)));
        disable_cycles = int'(cycle - period_zero - longint'(step) * PERIOD_CYCLES - MIDREG_PHASE);
        if (cycle > period_zero + longint'(step + 4) * PERIOD_CYCLES) begin
          fail($sformatf("disable of channel %0d acknowledged after the release period of its record", channel));
        end
      end
    join
    wait_cycles((2 * case_guard + 3) * PERIOD_CYCLES);
    watch_channel = -1;
    $display("disable: channel %0d disabled in the period of its step (%0d), acknowledged %0d cycles later", channel, step, disable_cycles);
  endtask

  // event buffer overflow: drops are counted per partition and still reach the summed spectrum
  task automatic check_buffer_overflow();
    logic [31:0] data;
    logic [31:0] level;
    longint total;
    longint dropped;
    int delivered;
    int passes;
    int full_passes;
    full_passes = 0;
    reg_write_word(REG_BROADCAST | 16'(PART_CHAN_ENABLE), 32'h0);
    for (int i = 0; i < 2; i++) begin
      reg_write_word(REG_SPEC_CTRL, 32'h3);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write_word(REG_DROP_COUNT + 16'(p), 32'h0);
    end
    events_blocked = 1;
    passes = 0;
    level = 0;

    // workload passes from a fresh start each, until one more pass follows a full buffer
    while (passes < 16 && (passes == 0 || level < 1024 || full_passes < 1)) begin
      if (level >= 1024) begin
        full_passes++;
      end
      reg_write_word(REG_BROADCAST | 16'(PART_CHAN_ENABLE), 32'h0);
      start_case("workload");
      event_mode = EVENTS_IGNORE;
      drive_samples(0, case_periods);
      wait_cycles((2 * case_guard + 3) * PERIOD_CYCLES);
      reg_read_word(REG_EVENT_LEVEL, level);
      passes++;
    end

    // every record, dropped or not, in the bank that the swap makes inactive
    reg_write_word(REG_SPEC_CTRL, 32'h1);
    total = 0;
    for (int bin = 0; bin < 256; bin++) begin
      reg_read_word(16'h0800 + 16'(2 * bin), data);
      total += longint'(data);
    end
    dropped = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_read_word(REG_DROP_COUNT + 16'(p), data);
      dropped += longint'(data);
    end
    reg_read_word(REG_EVENT_LEVEL, level);
    $display("overflow: %0d passes, %0d records, %0d dropped, %0d in the buffer", passes, total, dropped, level);
    if (level < 1024 || level > EVENT_LEVEL_MAX) begin
      fail($sformatf("EVENT_LEVEL %0d with the buffer full", level));
    end
    if (dropped == 0 || total != dropped + longint'(level)) begin
      fail($sformatf("%0d records in the summed spectrum, %0d dropped and %0d buffered", total, dropped, level));
    end

    // the buffered records drain in order
    delivered = events_seen;
    events_blocked = 0;
    wait_cycles(int'(level) + 200);
    delivered = events_seen - delivered;
    if (delivered != int'(level)) begin
      fail($sformatf("%0d records drained, EVENT_LEVEL was %0d", delivered, level));
    end
    reg_expect(REG_EVENT_LEVEL, 32'h0, '1, "EVENT_LEVEL after draining");
  endtask

  // the lane spectra of every channel add up to the summed spectrum, bin by bin
  task automatic check_spectra_agree();
    logic [31:0] data;
    longint lane_total;
    longint summed_total;
    int last_step;
    last_step = case_event_count > 0 ? int'(case_events[case_event_count - 1][39:4]) : 0;
    if (case_sync_count != 0 || last_step > case_periods - 2 * case_guard - 4) begin
      fail($sformatf("case %s has records near its swap, so its spectra cannot be compared", case_name));
      return;
    end
    summed_total = 0;
    for (int bin = 0; bin < 256; bin++) begin
      longint lane_count;
      lane_count = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int lane = 0; lane < lanes; lane++) begin
          for (int half = 0; half < 2; half++) begin
            reg_read_word(partition_address(p, 12'(16'h400 * (lane + 1) + 16'h200 + 2 * bin + half)), data);
            lane_count += longint'(data[15:0]) + longint'(data[31:16]);
          end
        end
      end
      reg_read_word(16'h0800 + 16'(2 * bin), data);
      summed_total += longint'(data);
      if (longint'(data) != lane_count) begin
        fail($sformatf("bin %0d: lane spectra hold %0d records, the summed spectrum %0d", bin, lane_count, data));
      end
    end
    if (summed_total != longint'(case_event_count)) begin
      fail($sformatf("summed spectrum holds %0d records, the case has %0d", summed_total, case_event_count));
    end
  endtask

  // register map outside the case files
  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] word;
    int bank;
    int waited;

    // unmapped addresses and the write-only windows read 0
    reg_write_word(16'h0005, 32'hffff_ffff);
    reg_expect(16'h0005, 32'h0, '1, "unmapped top address");
    reg_expect(16'h7123, 32'h0, '1, "unmapped address");
    reg_expect(REG_BROADCAST, 32'h0, '1, "all-partitions window");
    reg_expect(partition_address(1, PART_BIST_RESULT + 12'h6), 32'h0, '1, "unused partition BIST result");
    reg_expect(REG_SPEC_CTRL, 32'h0, '1, "SPEC_CTRL read");
    reg_expect(REG_BIST_CTRL, 32'h0, '1, "BIST_CTRL read");
    reg_read_word(REG_TIME_LO, data);
    reg_expect(REG_TIME_HI, 32'h0, '1, "TIME_HI");

    // drop counts clear on a write
    reg_write_word(REG_DROP_COUNT + 16'd2, 32'h1234);
    reg_expect(REG_DROP_COUNT + 16'd2, 32'h0, '1, "DROP_COUNT after a write");

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        logic [11:0] base;
        base = 12'(16'h400 * (lane + 1));

        // all-channels alias reads channel 0
        reg_read_word(partition_address(p, base), word);
        reg_expect(partition_address(p, base + 12'h080), word, '1, "all-channels alias read");

        // a state word of one channel leaves the same word of its neighbours alone
        reg_read_word(partition_address(p, base + 12'h03e), data);
        reg_read_word(partition_address(p, base + 12'h07e), word);
        reg_write_word(partition_address(p, base + 12'h05e), 32'h1357_9bdf ^ 32'(p));
        reg_expect(partition_address(p, base + 12'h05e), 32'h1357_9bdf ^ 32'(p), '1, "state word of channel 2");
        reg_expect(partition_address(p, base + 12'h03e), data, '1, "state word of channel 1 after a write to channel 2");
        reg_expect(partition_address(p, base + 12'h07e), word, '1, "state word of channel 3 after a write to channel 2");

        // lane spectrum word written by the host, one half at a time
        reg_read_word(partition_address(p, base + 12'h3fe), data);
        reg_write_word(partition_address(p, base + 12'h3ff), 32'h0005_0007);
        reg_expect(partition_address(p, base + 12'h3ff), 32'h0005_0007, '1, "lane spectrum write");
        reg_expect(partition_address(p, base + 12'h3fe), data, '1, "other half of a lane spectrum word");
      end

      // the all-lanes alias writes every lane
      reg_write_word(partition_address(p, 12'h200 + 12'h01e), 32'h0bad_cafe);
      for (int lane = 0; lane < lanes; lane++) begin
        reg_expect(partition_address(p, 12'(16'h400 * (lane + 1) + 16'h01e)), 32'h0bad_cafe, '1, "all-lanes alias write");
      end
    end

    // summed spectrum swap, clear of the inactive bank, and both
    reg_read_word(REG_STATUS, status);
    bank = status[STATUS_ACTIVE_BANK];
    for (int command = 1; command <= 3; command++) begin
      reg_write_word(REG_SPEC_CTRL, 32'(command));
      waited = 0;
      do begin
        reg_read_word(REG_STATUS, status);
        waited++;
      end while (status[STATUS_SPECTRUM_BUSY] && waited < 100);
      if (status[STATUS_SPECTRUM_BUSY]) begin
        fail($sformatf("SPEC_CTRL %0d still busy", command));
      end
      if (command != 2) begin
        bank = 1 - bank;
      end
      if (status[STATUS_ACTIVE_BANK] != bank[0]) begin
        fail($sformatf("active bank %0d after SPEC_CTRL %0d, expected %0d", status[STATUS_ACTIVE_BANK], command, bank));
      end
      if (command != 1) begin
        for (int bin = 0; bin < 256; bin += 51) begin
          reg_expect(16'h0800 + 16'(2 * bin), 32'h0, '1, $sformatf("summed spectrum bin %0d after SPEC_CTRL %0d", bin, command));
          reg_expect(16'h0801 + 16'(2 * bin), 32'h0, '1, $sformatf("summed spectrum bin %0d after SPEC_CTRL %0d", bin, command));
        end
      end
    end
  endtask

  task automatic test_workload();
    real figure;
    reset_all();
    run_case("workload", 1'b1);
    if (samples_in_window == 0) begin
      fail("no samples accepted in the measured window");
    end
    else begin
      figure = real'(PARTITIONS * lanes) * real'(window_end - window_start) / real'(samples_in_window);
      $display("FIGURE update_cycles %0.2f", figure);
      if (figure > 16.0) begin
        fail($sformatf("update_cycles %0.2f above 16", figure));
      end
    end
  endtask

  // Steps on both sides of the wrap of the period count in every partition,
  // read out with event_ready stalls. The count is set at phase 4 of period 0,
  // after the clear has reached the partitions and before the first sample.
  task automatic test_count_wrap();
    longint wrap_period;
    reset_all();
    start_case("wrap");
    wrap_period = (longint'(1) << COUNT_BITS) - longint'(case_start);
    if (count_preset_built) begin
      wait_cycle(period_zero + 4);
      count_preset_value = case_start;
      count_preset_request = 1;
      wait (count_preset_request == 1'b0);
      order_decreases_allowed++;
      $display("count wrap: count set to %h in the top and every partition, wrap at the end of period %0d", case_start, wrap_period - 1);
    end
    else begin
      $display("count wrap: skipped, this build has no count preset (sign-off and netlist builds), case wrap played from count 0");
    end
    time_pairs = 0;
    time_pairs_wrapped = 0;
    time_checks_from = period_zero + (wrap_period - 5) * PERIOD_CYCLES;
    time_checks_to = period_zero + (wrap_period + 4) * PERIOD_CYCLES;
    play_case(1'b0);
    time_checks_from = -1;
    time_checks_to = -1;
    if (time_pairs < 4 || (count_preset_built && (time_pairs_wrapped == 0 || time_pairs_wrapped == time_pairs))) begin
      fail($sformatf("count wrap: %0d TIME_LO and TIME_HI pairs, %0d after the wrap", time_pairs, time_pairs_wrapped));
    end
    $display("count wrap: %0d events compared, %0d TIME_LO and TIME_HI pairs read, %0d of them after the wrap",
             events_compared, time_pairs, time_pairs_wrapped);
  endtask

  // a fail bit must not show before the first read that can see the fault
  task automatic watch_first_fail(int index);
    logic [31:0] result;
    int depth;
    int first_read;
    longint earliest;
    int polls;
    depth = index % 2 == 0 ? 64 : 256;

    // stuck at 1 meets r0 of element 1, stuck at 0 meets r1 of element 2
    first_read = fault_value[index] ? depth + 2 * expected_fail_address[index] : 3 * depth + 2 * expected_fail_address[index];

    // hold, 2 idle cycles, then start and entry of the engine
    earliest = bist_start_low + 7 + longint'(first_read);
    polls = 0;
    while (cycle < earliest) begin
      reg_read_word(bist_result_address(index), result);
      polls++;
      if (result[30] && last_ack_cycle < earliest) begin
        fail($sformatf("BIST result %0d (%h) shows a fail %0d cycles after the start, before read %0d of March C- could fail",
                       index, bist_result_address(index), last_ack_cycle - bist_start_low, first_read));
        break;
      end
    end
    $display("BIST: %s polled %0d times up to %0d cycles after the start, first failing read %0d",
             bist_macro_name(index), polls, cycle - bist_start_low, first_read);
  endtask

  // a lane spectrum read raised during the clear after rst_n waits for it and returns 0
  task automatic read_during_clear();
    logic [31:0] status;
    logic [31:0] data;
    reg_read_word(partition_address(0, PART_STATUS), status);
    reg_read_word(partition_address(0, 12'h600), data);
    if (status[2:0] !== 3'h3) begin
      fail($sformatf("PART_STATUS %h during the lane spectrum clear, expected 0x3", status));
    end
    if (data !== 32'h0) begin
      fail($sformatf("lane spectrum read %h during the clear after rst_n, expected 0", data));
    end
    reg_expect(partition_address(0, PART_STATUS), 32'h1, 32'h7, "PART_STATUS after a read during the clear");
  endtask

  task automatic test_bist(bit with_faults);
    reset_all();

    // the first reset also probes the lanes, which can outlast the clear
    reset_all();
    read_during_clear();
    for (int i = 0; i < 27; i++) begin
      expected_fail[i] = 0;
      expected_fail_address[i] = 0;
    end
    if (with_faults) begin
      arm_faults();
    end
    start_bist();
    if (with_faults) begin
      watch_first_fail(0);
    end
    finish_bist();
    check_disabled("after BIST");
  endtask

  // the write waits while BIST holds the lanes, then for the flush and the lane spectrum clear
  task automatic enable_during_bist(logic [11:0] enables);
    reg_write_word(REG_BROADCAST | 16'(PART_CHAN_ENABLE), {20'h0, enables});
    if (last_request_cycle >= bist_start_low + MARCH_OPERATIONS_512) begin
      fail("enable write raised after the BIST hold could have ended");
    end
    if (last_ack_cycle - bist_start_low < MARCH_OPERATIONS_512 + LANE_CLEAR_WRITES) begin
      fail($sformatf("enable write acknowledged %0d cycles after the BIST start, before the run and the lane spectrum clear could end",
                     last_ack_cycle - bist_start_low));
    end
    $display("bist_enable: enable write raised %0d cycles and acknowledged %0d cycles after the BIST start",
             last_request_cycle - bist_start_low, last_ack_cycle - bist_start_low);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_expect(partition_address(p, PART_STATUS), 32'h4, 32'h7, "PART_STATUS after an enable written during BIST");
    end
  endtask

  task automatic test_bist_traffic(string first_case, string second_case, bit write_enables);
    int periods;
    int start_period;
    reset_all();
    for (int i = 0; i < 27; i++) begin
      expected_fail[i] = 0;
      expected_fail_address[i] = 0;
    end
    periods = 24;
    start_prefix(first_case, periods);
    late_samples_allowed = 1;
    start_period = random_range(10, 14);
    fork
      drive_samples(0, periods);
      begin
        wait_cycle(period_zero + longint'(start_period) * PERIOD_CYCLES + random_range(0, 63));
        event_mode = EVENTS_IGNORE;
        start_bist();

        // no sample may reach an enabled channel before the second case has loaded its coefficients
        if (write_enables) begin
          traffic_stop = 1;
          enable_during_bist(12'hfff);
        end
        finish_bist();
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    late_samples_allowed = 0;
    wait_cycles(4 * PERIOD_CYCLES);
    if (!write_enables) begin
      check_disabled("after BIST in traffic");
      event_mode = EVENTS_IGNORE;
      run_case(second_case, 1'b0);
      return;
    end

    // the enables written during BIST stand, and the second case runs on them
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_expect(partition_address(p, PART_CHAN_ENABLE), 32'hfff, 32'h0000_0fff, "CHAN_ENABLE written during BIST");
    end
    reg_expect(REG_EVENT_LEVEL, 32'h0, '1, "EVENT_LEVEL after BIST in traffic");
    event_mode = EVENTS_IGNORE;

    // channels are enabled, so a time_sync would not restart the phase, which has run on from the first case's restart
    load_case(second_case);
    write_case_registers(1'b1);
    begin_case();
    play_case(1'b0);
  endtask

  task automatic test_four_state(bit skip_reset);
    logic [31:0] data;
    if (skip_reset) begin
      armed = 1;
      wait_cycles(40);
    end
    else begin
      reset_all();
    end
    wait_cycles(300);
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_read_word(REG_STATUS, data);
    reg_read_word(REG_EVENT_LEVEL, data);
    reg_read_word(REG_TIME_LO, data);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_read_word(partition_address(p, PART_STATUS), data);
      reg_read_word(partition_address(p, PART_CHAN_ENABLE), data);
    end
    for (int i = 0; i < 27; i++) begin
      reg_read_word(bist_result_address(i), data);
    end

    // a few periods of traffic
    start_prefix("workload", 24);
    drive_samples(0, 24);
    wait_cycles((2 * case_guard + 3) * PERIOD_CYCLES);
    check_prefix();
    $display("four-state: %0d events compared", events_compared);
  endtask

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      sample_data[p] = '0;
    end
    forget_enables();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9e37_79b9);
    end
    void'($value$plusargs("cases=%s", case_root));
    $display("test %s seed %0d clk %0.3f ns ctrl_clk %0.3f ns", test_name, seed, clk_period_ns, ctrl_period_ns);
    watchdog_ns = 2.0e6;
    case (test_name)
      "workload": test_workload();
      "burst": begin
        test_case(test_name, 1'b0);
        check_buffer_overflow();
      end
      "timesync": begin
        test_case(test_name, 1'b0);
        for (int p = 0; p < PARTITIONS; p++) begin
          check_sample_cases(p);
        end
        test_count_wrap();
      end
      "gains": begin
        watchdog_ns = 16.0e6;
        test_case(test_name, 1'b0);
        check_spectra_agree();

        // every partition and lane-local channel takes its turn with the largest pulses of the case
        for (int shift = 1; shift < PARTITIONS; shift++) begin
          case_shift = shift;
          test_case(test_name, 1'b0);
          check_spectra_agree();
        end
        case_shift = 0;
        check_register_map();
      end
      "hostwrite": begin
        test_case(test_name, 1'b1);
        check_disable_discards();
        quiet_channel = 3;
        test_case("workload", 1'b0);
        quiet_channel = -1;
      end
      "bist": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "bist_traffic": test_bist_traffic("workload", "gains", 1'b0);
      "bist_enable": test_bist_traffic("workload", "gains", 1'b1);
      "resets": test_resets();
      "four_state": test_four_state($test$plusargs("no_reset"));
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0 && model_errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures, %0d macro check failures", failures, model_errors);
      $error("bench failed");
    end
    $finish;
  end

  // resets
  localparam logic [15:0] SWEEP_WORD = 16'h141e;
  localparam logic [15:0] SWEEP_OTHER_WORD = 16'h441d;

  function automatic int enabled_partition();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (enables_written[p] != '0) begin
        return p;
      end
    end
    return -1;
  endfunction

  // ctrl_rst_n alone while a clk-domain read is in flight, then a read in the first ctrl_clk cycle after the release
  task automatic ctrl_reset_during_read(int offset_cycles);
    logic [31:0] first_data;
    logic [31:0] next_data;
    bit first_done;
    bit next_done;
    int partition;
    partition = enabled_partition();
    if (partition < 0) begin
      fail("no partition has channels enabled");
      return;
    end
    fork
      reg_access(1'b0, partition_address(partition, PART_CHAN_ENABLE), 32'h0, 1'b0, first_data, first_done);
      begin
        wait (reg_req === 1'b1);
        #(real'(offset_cycles) * clk_period_ns + 0.37 * clk_period_ns);
        reset_pulse(1'b0, 1'b1);
        reg_access(1'b0, REG_BIST_RESULT, 32'h0, 1'b1, next_data, next_done);
        if (!next_done || next_data !== 32'h0) begin
          fail($sformatf("read after ctrl_rst_n (offset %0d): done %0d data %h, expected BIST_RESULT 0", offset_cycles, next_done, next_data));
        end
      end
    join
    if (first_done && first_data[11:0] !== enables_written[partition]) begin
      fail($sformatf("read of CHAN_ENABLE completed across ctrl_rst_n with %h", first_data));
    end
    reg_expect(partition_address(partition, PART_CHAN_ENABLE), {20'h0, enables_written[partition]}, 32'h0000_0fff, "CHAN_ENABLE after ctrl_rst_n");
  endtask

  // rst_n alone while a read is in flight, the host holding its request through the reset
  task automatic clk_reset_during_read(int offset_cycles);
    logic [31:0] data;
    bit done;
    int partition;
    partition = enabled_partition();
    if (partition < 0) begin
      partition = 0;
    end
    fork
      reg_access(1'b0, partition_address(partition, PART_CHAN_ENABLE), 32'h0, 1'b0, data, done);
      begin
        wait (reg_req === 1'b1);
        #(real'(offset_cycles) * clk_period_ns + 0.37 * clk_period_ns);
        event_mode = EVENTS_NONE;
        reset_pulse(1'b1, 1'b0);
      end
    join
    if (!done) begin
      fail("read abandoned across rst_n alone");
    end
    else if (data[11:0] !== 12'h0) begin
      fail($sformatf("read of CHAN_ENABLE across rst_n returned %h, expected the value after the reset", data));
    end
  endtask

  // one interrupted write of the sweep (kind 0 ctrl_rst_n, 1 rst_n, 2 both)
  logic [31:0] sweep_word_value;
  logic [31:0] sweep_other_value;
  int sweep_abandoned = 0;
  int sweep_took_effect = 0;

  task automatic sweep_step(int kind, int offset_cycles);
    logic [31:0] interrupted;
    logic [31:0] fresh;
    logic [31:0] data;
    logic [31:0] ignored;
    bit done;
    bit next_done;
    string what;
    case (kind)
      0: what = "ctrl_rst_n";
      1: what = "rst_n";
      default: what = "both resets";
    endcase
    what = $sformatf("%s at offset %0d", what, offset_cycles);
    interrupted = random_next();
    fresh = random_next();
    fork
      begin
        reg_access(1'b1, SWEEP_WORD, interrupted, 1'b0, ignored, done);
        if (!done) begin
          sweep_abandoned++;
        end
        if (kind == 1 && !done) begin
          fail({"write abandoned across ", what});
        end
      end
      begin
        wait (reg_req === 1'b1);
        #(real'(offset_cycles) * clk_period_ns + 0.37 * clk_period_ns);
        reset_pulse(kind != 0, kind != 1);
        if (kind != 1) begin
          reg_access(1'b0, SWEEP_OTHER_WORD, 32'h0, 1'b1, data, next_done);
          if (!next_done || data !== sweep_other_value) begin
            fail($sformatf("first read after %s: done %0d data %h, expected %h", what, next_done, data, sweep_other_value));
          end
        end
      end
    join
    if (kind == 1) begin
      reg_expect(SWEEP_OTHER_WORD, sweep_other_value, '1, {"read after ", what});
    end
    reg_read_word(SWEEP_WORD, data);
    if (data === interrupted) begin
      sweep_took_effect++;
    end
    if (kind == 1 && data !== interrupted) begin
      fail($sformatf("word after %s holds %h, expected the restarted write's %h", what, data, interrupted));
    end
    else if (data !== sweep_word_value && data !== interrupted) begin
      fail($sformatf("word after %s holds %h, neither %h nor %h", what, data, sweep_word_value, interrupted));
    end
    reg_write_word(SWEEP_WORD, fresh);
    reg_expect(SWEEP_WORD, fresh, '1, {"write after ", what});
    wait_cycles(random_range(0, 40));
    reg_expect(SWEEP_WORD, fresh, '1, {"word some cycles after ", what});
    sweep_word_value = fresh;
  endtask

  // a swap acknowledged within the first ctrl_clk cycles of rst_n was done before it and is undone by it, a later one
  // is done once after the clears
  int swaps_acked_early = 0;

  task automatic swap_step(int offset_cycles);
    logic [31:0] ignored;
    logic [31:0] status;
    longint released;
    bit done;
    int expected_bank;
    int waited;
    released = 0;
    fork
      reg_access(1'b1, REG_SPEC_CTRL, 32'h1, 1'b0, ignored, done);
      begin
        wait (reg_req === 1'b1);
        #(real'(offset_cycles) * clk_period_ns + 0.37 * clk_period_ns);
        reset_pulse(1'b1, 1'b0);
        released = cycle;
      end
    join
    if (!done) begin
      fail($sformatf("swap abandoned across rst_n at offset %0d", offset_cycles));
      return;
    end
    if (last_ack_cycle < released + longint'(3.0 * ctrl_period_ns / clk_period_ns)) begin
      expected_bank = 0;
      swaps_acked_early++;
    end
    else if (last_ack_cycle >= released + SUMMED_CLEAR_WRITES) begin
      expected_bank = 1;
    end
    else begin
      fail($sformatf("swap across rst_n at offset %0d acknowledged %0d cycles after the release, during the clears", offset_cycles, last_ack_cycle - released));
      return;
    end
    waited = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      waited++;
    end while (status[STATUS_SPECTRUM_BUSY] && waited < 100);
    if (status[STATUS_SPECTRUM_BUSY] || status[STATUS_ACTIVE_BANK] != expected_bank[0]) begin
      fail($sformatf("active bank %0d after a swap across rst_n at offset %0d (acknowledged %0d cycles after the release), expected %0d",
                     status[STATUS_ACTIVE_BANK], offset_cycles, last_ack_cycle - released, expected_bank));
    end
  endtask

  task automatic test_resets();
    string name;
    int periods;
    longint started;
    int access_cycles;
    logic [31:0] saved_word;
    logic [31:0] saved_other;
    name = "workload";
    periods = 20;
    reset_all();

    // ctrl_rst_n alone in mid-traffic, events unchanged
    start_prefix(name, periods);
    fork
      drive_samples(0, periods);
      begin
        for (int i = 0; i < 4; i++) begin
          wait_cycle(period_zero + longint'(2 + 4 * i) * PERIOD_CYCLES + random_range(0, 63));
          ctrl_reset_during_read(random_range(0, 35));
        end
      end
    join
    wait_cycles((2 * case_guard + 3) * PERIOD_CYCLES);
    check_prefix();
    $display("resets: ctrl_rst_n in traffic done, %0d events compared", events_compared);

    // rst_n alone in mid-traffic, with samples waiting across the release
    event_mode = EVENTS_IGNORE;
    late_samples_allowed = 1;
    fork
      drive_samples(periods, periods + 6);
      begin
        wait_cycle(period_zero + longint'(periods + 1) * PERIOD_CYCLES + random_range(SAMPLE_FIRST_PHASE, 20));
        clk_reset_during_read(random_range(0, 10));
      end
    join
    late_samples_allowed = 0;
    check_disabled("after rst_n in traffic");
    wait_cycles(3 * PERIOD_CYCLES);
    $display("resets: rst_n in traffic done, %0d samples not taken around the reset", late_samples);

    // interrupted writes at each clk cycle of a transfer
    reg_read_word(SWEEP_WORD, saved_word);
    reg_read_word(SWEEP_OTHER_WORD, saved_other);
    sweep_word_value = 32'h5a5a_0001;
    sweep_other_value = 32'h3c3c_0002;
    reg_write_word(SWEEP_WORD, sweep_word_value);
    reg_write_word(SWEEP_OTHER_WORD, sweep_other_value);
    started = cycle;
    reg_expect(SWEEP_OTHER_WORD, sweep_other_value, '1, "sweep word");
    access_cycles = int'(cycle - started);
    $display("resets: a clk-domain read takes %0d clk cycles", access_cycles);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= access_cycles + 2; offset++) begin
        sweep_step(kind, offset);
      end
    end
    $display("resets: %0d sweep steps, %0d writes abandoned, %0d interrupted writes took effect, %0d acknowledged in the first ctrl_clk cycles of rst_n",
             3 * (access_cycles + 3), sweep_abandoned, sweep_took_effect, acks_in_reset_window);
    // rst_n alone with no access in flight, then an access raised as it ends
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      bit done;
      #(real'(random_range(0, 400)) * 0.1);
      reset_pulse(1'b1, 1'b0);
      reg_access(1'b0, SWEEP_OTHER_WORD, 32'h0, 1'b1, data, done);
      if (!done || data !== sweep_other_value) begin
        fail($sformatf("read raised as rst_n ends: done %0d data %h, expected %h", done, data, sweep_other_value));
      end
    end

    // interrupted swaps, which must not run twice
    for (int offset = 0; offset <= access_cycles + 2; offset++) begin
      swap_step(offset);
    end
    $display("resets: %0d swaps interrupted by rst_n, %0d acknowledged before the reset cleared them", access_cycles + 3, swaps_acked_early);

    reg_write_word(SWEEP_WORD, saved_word);
    reg_write_word(SWEEP_OTHER_WORD, saved_other);
    check_disabled("after the sweep");
    $display("resets: sweep done");

    // fresh configuration after rst_n, then both resets in mid-traffic
    start_prefix(name, periods);
    fork
      begin
        drive_samples(0, periods);
        late_samples_allowed = 1;
        drive_samples(periods, periods + 4);
      end
      begin
        logic [31:0] data;
        bit done;
        wait_cycle(period_zero + longint'(periods + 1) * PERIOD_CYCLES + random_range(0, 63));
        check_prefix();
        event_mode = EVENTS_NONE;
        reset_pulse(1'b1, 1'b1);
        reg_access(1'b0, partition_address(random_range(0, 3), PART_CHAN_ENABLE), 32'h0, 1'b1, data, done);
        if (!done || data[11:0] !== 12'h0) begin
          fail($sformatf("CHAN_ENABLE read in the first cycle after both resets: done %0d data %h", done, data));
        end

        // the summed spectrum clear of 512 words still runs
        reg_expect(REG_STATUS, 32'(1 << STATUS_ALL_IDLE) | 32'(1 << STATUS_CLEAR_BUSY), 32'h7f, "STATUS after both resets");
      end
    join
    late_samples_allowed = 0;
    check_disabled("after both resets in traffic");
    wait_cycles(3 * PERIOD_CYCLES);
    event_mode = EVENTS_IGNORE;

    // SCRATCH is cleared by ctrl_rst_n and kept through rst_n
    reg_write_word(REG_SCRATCH, 32'h600d_f00d);
    reset_pulse(1'b1, 1'b0);
    reg_expect(REG_SCRATCH, 32'h600d_f00d, '1, "SCRATCH after rst_n");
    reset_pulse(1'b0, 1'b1);
    reg_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after ctrl_rst_n");

    // with scan_mode high the port resets reach every partition directly
    wait_cycles(4);
    scan_mode = 1'b1;
    wait_cycles(4);
    reset_pulse(1'b1, 1'b1);
    wait_cycles(40);
    if (sample_ready !== 4'b1111) begin
      fail($sformatf("sample_ready %b after a reset with scan_mode high", sample_ready));
    end
    scan_mode = 1'b0;
    wait_cycles(4);
    reset_all();
    reg_expect(REG_ID, ID_VALUE, '1, "ID after leaving scan_mode");
    check_disabled("after leaving scan_mode");
  endtask

endmodule
