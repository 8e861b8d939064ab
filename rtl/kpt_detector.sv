module kpt_detector #(
  parameter int RELEASE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= '0;
      open_pending_q <= '0;
      frozen_q <= '0;
      for (int k = 0; k < 4; k++) begin
        open_age_q[k] <= '0;
        open_rise_q[k] <= '0;
        open_fraction_q[k] <= '0;
        frozen_age_q[k] <= '0;
        frozen_fraction_q[k] <= '0;
        frozen_amplitude_q[k] <= '0;
      end
    end else begin
      // ages advance, the oldest record of age RELEASE leaves
      if (release_strobe) begin
        if (open_q[release_channel]) begin
          open_age_q[release_channel] <= open_next_age;
        end
        if (frozen_q[release_channel]) begin
          frozen_age_q[release_channel] <= frozen_next_age;
        end
        if (release_frozen) begin
          frozen_q[release_channel] <= 1'b0;
        end
        if (release_open) begin
          open_q[release_channel] <= 1'b0;
        end
      end

      // flag: the open record is frozen and a new one opens
      if (freeze_strobe) begin
        if (open_q[freeze_channel]) begin
          frozen_q[freeze_channel] <= 1'b1;
          frozen_age_q[freeze_channel] <= open_age_q[freeze_channel];
          frozen_fraction_q[freeze_channel] <= open_fraction_q[freeze_channel];
          frozen_amplitude_q[freeze_channel] <= freeze_amplitude;
        end
        open_q[freeze_channel] <= 1'b1;
        open_age_q[freeze_channel] <= '0;
        open_pending_q[freeze_channel] <= 1'b1;
        open_fraction_q[freeze_channel] <= '0;
      end

      // the fraction goes to the record that was open when the update decided
      if (resolve_strobe) begin
        if (resolve_frozen) begin
          frozen_fraction_q[resolve_channel] <= resolve_fraction;
        end else begin
          open_fraction_q[resolve_channel] <= resolve_fraction;
          open_pending_q[resolve_channel] <= 1'b0;
        end
      end
      if (rise_strobe) begin
        open_rise_q[resolve_channel] <= rise_value;
      end

      for (int k = 0; k < 4; k++) begin
        if (flush || chan_flush[k]) begin
          open_q[k] <= 1'b0;
          open_pending_q[k] <= 1'b0;
          frozen_q[k] <= 1'b0;
        end
      end
    end
  end

  // a freeze while the frozen slot is taken would lose a record
  assert property (@(posedge clk) disable iff (!rst_n)
    freeze_strobe |-> !(open_q[freeze_channel] && frozen_q[freeze_channel]));

endmodule
