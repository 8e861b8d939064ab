module kpt_lane_sorter
  import kpt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [59:0] rec_data,
  input  logic        rec_end,
  output logic        out_valid,
  output logic        out_marker,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        idle
);

  // entry: channel within the lane, pileup, overflow, energy, fraction
  typedef struct packed {
    logic [1:0]  channel;
    logic        pileup;
    logic        overflow;
    logic [15:0] energy;
    logic [3:0]  fraction;
  } entry_t;

  // a batch shares one step period, so it is stored once per buffer
  logic [1:0]           closed;
  logic [1:0][2:0]      count;
  logic [1:0][35:0]     period;
  entry_t [1:0][3:0]    entry;
  logic                 fill;
  logic                 drain;
  logic [2:0]           emit_index;

  entry_t               incoming;
  logic [5:0]           incoming_key;
  logic [3:0]           ahead;
  entry_t [3:0]         inserted;

  assign incoming = '{
    channel:  rec_data[CHANNEL_LSB+1:CHANNEL_LSB],
    pileup:   rec_data[PILEUP_BIT],
    overflow: rec_data[OVERFLOW_BIT],
    energy:   rec_data[ENERGY_MSB:ENERGY_LSB],
    fraction: rec_data[FRACTION_MSB:0]
  };
  assign incoming_key = {incoming.fraction, incoming.channel};

  // insertion by fraction, then channel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead[i] = (3'(i) < count[fill]) & ({entry[fill][i].fraction, entry[fill][i].channel} < incoming_key);
    end
    for (int i = 0; i < 4; i++) begin
      if (ahead[i]) begin
        inserted[i] = entry[fill][i];
      end else if (i == 0 || ahead[i-1]) begin
        inserted[i] = incoming;
      end else begin
        inserted[i] = entry[fill][i-1];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic load;
    logic gclk;
    logic [35:0] period_q;
    entry_t [3:0] entry_q;

    assign load = rec_valid & (fill == 1'(b));

    kpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        period_q <= '0;
        entry_q <= '0;
      end else begin
        period_q <= rec_data[PERIOD_MSB:FRACTION_MSB+1];
        entry_q <= inserted;
      end
    end

    assign period[b] = period_q;
    assign entry[b] = entry_q;
  end

  // the head of the closed buffer is offered straight from the buffer, the merge registers it
  entry_t head;

  assign head = entry[drain][emit_index[1:0]];
  assign out_valid = closed[drain];
  assign out_marker = (emit_index == count[drain]);
  assign out_data = out_marker ? '0 : {6'(LANE * 4) + {4'd0, head.channel}, head.pileup, head.overflow, head.energy, period[drain], head.fraction};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
      count <= '0;
      fill <= 1'b0;
      drain <= 1'b0;
      emit_index <= '0;
    end else if (flush) begin
      closed <= '0;
      count <= '0;
      fill <= 1'b0;
      drain <= 1'b0;
      emit_index <= '0;
    end else begin
      if (rec_valid) begin
        count[fill] <= count[fill] + 3'd1;
      end
      if (rec_end) begin
        closed[fill] <= 1'b1;
        fill <= ~fill;
      end

      if (out_valid && out_ready) begin
        if (out_marker) begin
          emit_index <= '0;
          closed[drain] <= 1'b0;
          count[drain] <= '0;
          drain <= ~drain;
        end else begin
          emit_index <= emit_index + 3'd1;
        end
      end
    end
  end

  assign idle = (count == '0);

  // a batch holds at most four records and must find its buffer drained
  assert property (@(posedge clk) disable iff (!rst_n) rec_valid |-> !closed[fill] && count[fill] < 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) rec_valid && count[fill] != 3'd0 |-> rec_data[PERIOD_MSB:FRACTION_MSB+1] == period[fill]);

endmodule
