module kpt_batch_sorter #(
  parameter int LANES = 1,
  localparam int ENTRIES = 4 * LANES,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  // at three lanes the top's merge can keep the last partition's batch past
  // phase 12 of the next period, so a third buffer is added there
  localparam int BUFFERS = (LANES == 3) ? 3 : 2,
  localparam int POINTER_BITS = $clog2(BUFFERS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,
  input  logic                             scan_en,
  input  logic [LANES-1:0]                 rec_valid,
  input  logic [LANES-1:0][kpt_pkg::LANE_RECORD_MSB:0] rec_data,
  input  logic                             rec_end,
  input  logic [35:0]                      release_period,
  output logic                             out_valid,
  output logic                             out_marker,
  output logic [63:0]                      out_data,
  input  logic                             out_ready,
  output logic                             idle
);

  typedef struct packed {
    logic        pileup;
    logic        overflow;
    logic [15:0] energy;
    logic [3:0]  fraction;
  } entry_t;

  // entry 4l + k of a buffer holds the record of lane l, channel k, so records
  // are stored where they arrive and sorted only on the way out
  logic [BUFFERS-1:0]                 closed;
  logic [POINTER_BITS-1:0]            fill;
  logic [POINTER_BITS-1:0]            drain;
  logic [BUFFERS-1:0][ENTRIES-1:0]    present;
  entry_t [BUFFERS-1:0][ENTRIES-1:0]  entry;
  logic [BUFFERS-1:0][35:0]           period;
  logic [ENTRIES-1:0]                 arrive;
  entry_t [ENTRIES-1:0]               incoming;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        arrive[4 * l + k] = rec_valid[l] & (rec_data[l][kpt_pkg::LANE_CHANNEL_MSB:kpt_pkg::LANE_CHANNEL_LSB] == 2'(k));
        incoming[4 * l + k] = '{
          pileup:   rec_data[l][kpt_pkg::LANE_PILEUP_BIT],
          overflow: rec_data[l][kpt_pkg::LANE_OVERFLOW_BIT],
          energy:   rec_data[l][kpt_pkg::LANE_ENERGY_MSB:kpt_pkg::LANE_ENERGY_LSB],
          fraction: rec_data[l][kpt_pkg::FRACTION_MSB:0]
        };
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic   period_clk;
    logic [35:0] period_q;

    // a batch shares one stamp, stored once per buffer
    kpt_clock_gate u_period_gate (
      .clk         (clk),
      .enable      ((|arrive) & (fill == POINTER_BITS'(b))),
      .test_enable (scan_en),
      .gclk        (period_clk)
    );

    always_ff @(posedge period_clk or negedge rst_n) begin
      if (!rst_n) begin
        period_q <= '0;
      end else begin
        period_q <= release_period;
      end
    end

    assign period[b] = period_q;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic   entry_clk;
      entry_t entry_q;

      kpt_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive[e] & (fill == POINTER_BITS'(b))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= incoming[e];
        end
      end

      assign entry[b][e] = entry_q;
    end
  end

  // smallest key of the draining buffer, fraction then channel
  logic [ENTRIES-1:0]        head_present;
  logic [ENTRIES-1:0][3:0]   head_fraction;
  logic [ENTRIES-1:0]        win;
  entry_t                    head;
  logic [INDEX_BITS-1:0]     head_index;

  always_comb begin
    head_present = present[drain];
    for (int i = 0; i < ENTRIES; i++) begin
      head_fraction[i] = entry[drain][i].fraction;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      win[i] = head_present[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          win[i] = win[i] & (~head_present[j] | (head_fraction[i] < head_fraction[j]));
        end else if (j > i) begin
          win[i] = win[i] & (~head_present[j] | (head_fraction[i] <= head_fraction[j]));
        end
      end
    end
    head = '0;
    head_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | (entry[drain][i] & {$bits(entry_t){win[i]}});
      head_index = head_index | (INDEX_BITS'(i) & {INDEX_BITS{win[i]}});
    end
  end

  assign out_valid = closed[drain];
  assign out_marker = ~|head_present;
  assign out_data = out_marker ? '0 : {6'(head_index), head.pileup, head.overflow, head.energy, period[drain], head.fraction};

  // fill and drain, in turn around the buffers
  function automatic logic [POINTER_BITS-1:0] next(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(BUFFERS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
      present <= '0;
      fill <= '0;
      drain <= '0;
    end else if (flush) begin
      closed <= '0;
      present <= '0;
      fill <= '0;
      drain <= '0;
    end else begin
      present[fill] <= present[fill] | arrive;
      if (rec_end) begin
        closed[fill] <= 1'b1;
        fill <= next(fill);
      end

      if (out_valid && out_ready) begin
        if (out_marker) begin
          closed[drain] <= 1'b0;
          drain <= next(drain);
        end else begin
          present[drain] <= present[drain] & ~win;
        end
      end
    end
  end

  assign idle = ~|present;

  // a record must find its buffer open and its entry free
  assert property (@(posedge clk) disable iff (!rst_n) |rec_valid |-> !closed[fill] && (present[fill] & arrive) == '0);

endmodule
