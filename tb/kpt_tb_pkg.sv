package kpt_tb_pkg;

  // sizes
  localparam int PERIOD_CYCLES = 64;
  localparam int PARTITIONS = 4;
  localparam int CHANNELS_PER_PARTITION = 12;
  localparam int CHANNELS = 48;
  localparam int SAMPLE_FIRST_PHASE = 8;
  localparam int SAMPLE_LAST_PHASE = 40;
  localparam int MIDREG_PHASE = 48;

  // case file capacities
  localparam int MAX_CONFIG_WRITES = 8192;
  localparam int MAX_SAMPLE_LINES = 65536;
  localparam int MAX_EVENTS = 16384;
  localparam int MAX_READS = 4096;
  localparam int MAX_SYNCS = 64;
  localparam int MAX_MIDREGS = 1024;

  // top register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_TIME_LO = 16'h0003;
  localparam logic [15:0] REG_TIME_HI = 16'h0004;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0008;
  localparam logic [15:0] REG_EVENT_LEVEL = 16'h0010;
  localparam logic [15:0] REG_SPEC_CTRL = 16'h0020;
  localparam logic [15:0] REG_BIST_CTRL = 16'h0030;
  localparam logic [15:0] REG_BIST_CYCLES = 16'h0031;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0040;
  localparam logic [15:0] REG_BROADCAST = 16'h5000;
  localparam logic [31:0] ID_VALUE = 32'h4B50_5431;
  localparam int EVENT_LEVEL_MAX = 1030;

  // status bits
  localparam int STATUS_BIST_BUSY = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_BIST_FAIL = 2;
  localparam int STATUS_SPECTRUM_BUSY = 3;
  localparam int STATUS_ACTIVE_BANK = 4;
  localparam int STATUS_ALL_IDLE = 5;
  localparam int STATUS_CLEAR_BUSY = 6;

  // partition window offsets
  localparam logic [11:0] PART_CHAN_ENABLE = 12'h000;
  localparam logic [11:0] PART_STATUS = 12'h001;
  localparam logic [11:0] PART_BIST_RESULT = 12'h008;

  // minimum reset lengths
  localparam real RESET_MIN_NS = 80.0;
  localparam real CTRL_RESET_MIN_NS = 80.0;

  // register port
  localparam int REGISTER_TIMEOUT_CYCLES = 4000;

  // BIST limits
  localparam int BIST_CYCLE_LIMIT = 20000;
  localparam int MARCH_OPERATIONS_512 = 10 * 512;

  // clears after reset and BIST
  localparam int LANE_CLEAR_WRITES = 256;
  localparam int SUMMED_CLEAR_WRITES = 512;

  function automatic logic [15:0] partition_address(int partition, logic [11:0] offset);
    return 16'((partition + 1) * 16'h1000) | 16'(offset);
  endfunction

  // stuck-at faults for the macro models
  localparam int FAULT_SLOTS = 27;
  int fault_generation = 0;
  bit fault_enable [FAULT_SLOTS];
  string fault_instance [FAULT_SLOTS];
  int fault_depth [FAULT_SLOTS];
  int fault_address [FAULT_SLOTS];
  int fault_bit [FAULT_SLOTS];
  bit fault_value [FAULT_SLOTS];
  int fault_matches [FAULT_SLOTS];

  // Period count preset, served by tb/kpt_tb_count_preset.sv in the RTL
  // builds that list it. The sign-off builds and the netlists have no such
  // hierarchy, and their runs play the wrap case from count 0 instead.
  localparam int COUNT_BITS = 36;
  bit count_preset_built = 0;
  bit count_preset_request = 0;
  logic [COUNT_BITS-1:0] count_preset_value = '0;

  // macro model checks, armed once the first reset has acted
  bit macro_checks_enabled = 0;
  int model_errors = 0;

  // '?' stands for any one character
  function automatic bit piece_at(string name, int position, string piece);
    for (int k = 0; k < piece.len(); k++) begin
      if (piece[k] != "?" && piece[k] != name[position + k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // true when the pieces of the pattern between '*' are found in the name, in order
  function automatic bit name_matches(string name, string pattern);
    int position;
    int start;
    string piece;
    bit found;
    position = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        piece = pattern.substr(start, i - 1);
        start = i + 1;
        if (piece.len() != 0) begin
          found = 0;
          for (int j = position; j + piece.len() <= name.len() && !found; j++) begin
            if (piece_at(name, j, piece)) begin
              found = 1;
              position = j + piece.len();
            end
          end
          if (!found) begin
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  // slot whose fault applies to this macro, or -1
  function automatic int fault_slot(string name, int depth);
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (fault_enable[slot] && fault_depth[slot] == depth && name_matches(name, fault_instance[slot])) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic void set_fault(int slot, string pattern, int depth, int address, int bit_index, bit value);
    fault_enable[slot] = 1;
    fault_instance[slot] = pattern;
    fault_depth[slot] = depth;
    fault_address[slot] = address;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
    fault_matches[slot] = 0;
    fault_generation++;
  endfunction

endpackage
