module kpt_detector #(
  parameter int RELEASE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [3:0]  chan_flush,

  input  logic        release_strobe,
  input  logic [1:0]  release_channel,
  output logic        release_frozen,
  output logic        release_open,
  output logic [3:0]  release_fraction,
  output logic [15:0] frozen_amplitude,

  input  logic [1:0]  query_channel,
  output logic        open_valid,
  output logic [2:0]  open_age,
  output logic        open_pending,
  output logic [14:0] open_rise,

  input  logic        freeze_strobe,
  input  logic [1:0]  freeze_channel,
  input  logic [15:0] freeze_amplitude,

  input  logic        resolve_strobe,
  input  logic [1:0]  resolve_channel,
  input  logic        resolve_frozen,
  input  logic [3:0]  resolve_fraction,
  input  logic        rise_strobe,
  input  logic [14:0] rise_value,

  output logic [3:0]  busy
);

  logic [3:0]        open_q;
  logic [2:0]        open_age_q [4];
  logic [3:0]        open_pending_q;
  logic [14:0]       open_rise_q [4];
  logic [3:0]        open_fraction_q [4];

  logic [3:0]        frozen_q;
  logic [2:0]        frozen_age_q [4];
  logic [3:0]        frozen_fraction_q [4];
  logic [15:0]       frozen_amplitude_q [4];

  logic [2:0]        open_next_age;
  logic [2:0]        frozen_next_age;

  assign open_valid = open_q[query_channel];
  assign open_age = open_age_q[query_channel];
  assign open_pending = open_pending_q[query_channel];
  assign open_rise = open_rise_q[query_channel];

  // leaving record at the release point
  assign open_next_age = open_age_q[release_channel] + 3'd1;
  assign frozen_next_age = frozen_age_q[release_channel] + 3'd1;
  assign release_frozen = frozen_q[release_channel] && frozen_next_age == 3'(RELEASE);
  assign release_open = !release_frozen && open_q[release_channel] && open_next_age == 3'(RELEASE);
  assign frozen_amplitude = frozen_amplitude_q[release_channel];

  always_comb begin
    if (release_frozen) begin
      release_fraction = frozen_fraction_q[release_channel];
    end else if (open_pending_q[release_channel]) begin
      release_fraction = 4'd0;
    end else begin
      release_fraction = open_fraction_q[release_channel];
    end
  end

  assign busy = open_q | frozen_q;

  // records of each channel, clocked only when one of their steps acts
  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic        kill;
    logic        release_here;
    logic        freeze_here;
    logic        resolve_here;
    logic        open_enable;
    logic        frozen_enable;
    logic        open_clk;
    logic        frozen_clk;
    logic        open_valid_q;
    logic [2:0]  open_age_r;
    logic        open_pending_r;
    logic [14:0] open_rise_r;
    logic [3:0]  open_fraction_r;
    logic        frozen_valid_q;
    logic [2:0]  frozen_age_r;
    logic [3:0]  frozen_fraction_r;
    logic [15:0] frozen_amplitude_r;

    assign open_q[k] = open_valid_q;
    assign open_age_q[k] = open_age_r;
    assign open_pending_q[k] = open_pending_r;
    assign open_rise_q[k] = open_rise_r;
    assign open_fraction_q[k] = open_fraction_r;
    assign frozen_q[k] = frozen_valid_q;
    assign frozen_age_q[k] = frozen_age_r;
    assign frozen_fraction_q[k] = frozen_fraction_r;
    assign frozen_amplitude_q[k] = frozen_amplitude_r;

    assign kill = flush | chan_flush[k];
    assign release_here = release_strobe && release_channel == 2'(k);
    assign freeze_here = freeze_strobe && freeze_channel == 2'(k);
    assign resolve_here = resolve_channel == 2'(k);
    assign open_enable = kill | (release_here & open_valid_q) | freeze_here
                       | (resolve_here & ((resolve_strobe & !resolve_frozen) | rise_strobe));
    assign frozen_enable = kill | (release_here & frozen_valid_q) | (freeze_here & open_valid_q)
                         | (resolve_here & resolve_strobe & resolve_frozen);

    kpt_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_enable),
      .test_enable (scan_en),
      .gclk        (open_clk)
    );

    kpt_clock_gate u_frozen_gate (
      .clk         (clk),
      .enable      (frozen_enable),
      .test_enable (scan_en),
      .gclk        (frozen_clk)
    );

    // The valid bits run on the free clock, so that a reset held from power-up
    // clears them in simulation too, where a closed clock gate would leave
    // them at their initial value.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open_valid_q <= 1'b0;
        frozen_valid_q <= 1'b0;
      end else if (kill) begin
        open_valid_q <= 1'b0;
        frozen_valid_q <= 1'b0;
      end else if (release_here) begin
        open_valid_q <= open_valid_q && !release_open;
        frozen_valid_q <= frozen_valid_q && !release_frozen;
      end else if (freeze_here) begin
        open_valid_q <= 1'b1;
        frozen_valid_q <= frozen_valid_q || open_valid_q;
      end
    end

    // ages advance, the oldest record of age RELEASE leaves
    always_ff @(posedge open_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_age_r <= '0;
        open_pending_r <= 1'b0;
        open_rise_r <= '0;
        open_fraction_r <= '0;
      end else if (kill) begin
        open_pending_r <= 1'b0;
      end else if (release_here) begin
        open_age_r <= open_next_age;
      end else if (freeze_here) begin
        open_age_r <= '0;
        open_pending_r <= 1'b1;
        open_fraction_r <= '0;
      end else begin
        if (resolve_strobe && !resolve_frozen) begin
          open_fraction_r <= resolve_fraction;
          open_pending_r <= 1'b0;
        end
        if (rise_strobe) begin
          open_rise_r <= rise_value;
        end
      end
    end

    always_ff @(posedge frozen_clk or negedge rst_n) begin
      if (!rst_n) begin
        frozen_age_r <= '0;
        frozen_fraction_r <= '0;
        frozen_amplitude_r <= '0;
      end else if (!kill) begin
        if (release_here) begin
          frozen_age_r <= frozen_next_age;
        end else if (freeze_here) begin
          frozen_age_r <= open_age_r;
          frozen_fraction_r <= open_fraction_r;
          frozen_amplitude_r <= freeze_amplitude;
        end else begin
          frozen_fraction_r <= resolve_fraction;
        end
      end
    end
  end

  // a freeze while the frozen slot is taken would lose a record
  assert property (@(posedge clk) disable iff (!rst_n)
    freeze_strobe |-> !(open_q[freeze_channel] && frozen_q[freeze_channel]));

endmodule
