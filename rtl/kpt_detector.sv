module kpt_detector #(
  parameter int RELEASE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [3:0]  chan_flush,

  input  logic        release_strobe,
  input  logic [1:0]  release_channel,
  output logic        release_valid,
  output logic        release_pileup,
  output logic [15:0] release_amplitude,
  output logic [35:0] release_period,
  output logic [3:0]  release_fraction,
  output logic [1:0]  release_source,

  input  logic [1:0]  query_channel,
  output logic        open_valid,
  output logic [2:0]  open_age,
  output logic        open_pending,
  output logic [14:0] open_rise,

  input  logic        action_strobe,
  input  logic [1:0]  action_channel,
  input  logic        action_resolve,
  input  logic [3:0]  action_fraction,
  input  logic        action_flag,
  input  logic [35:0] action_period,
  input  logic [14:0] action_rise,

  input  logic        amplitude_strobe,
  input  logic [1:0]  amplitude_channel,
  input  logic [15:0] amplitude_value,

  output logic [3:0]  busy
);

  logic [3:0]        open_q;
  logic [2:0]        open_age_q [4];
  logic [35:0]       open_period_q [4];
  logic [3:0]        open_fraction_q [4];
  logic [3:0]        open_pending_q;
  logic [14:0]       open_rise_q [4];
  logic [15:0]       open_amplitude_q [4];

  logic [3:0]        frozen_q;
  logic [2:0]        frozen_age_q [4];
  logic [35:0]       frozen_period_q [4];
  logic [3:0]        frozen_fraction_q [4];
  logic [15:0]       frozen_amplitude_q [4];

  logic [2:0]        open_next_age;
  logic [2:0]        frozen_next_age;
  logic              frozen_leaves;
  logic              open_leaves;
  logic [3:0]        resolved_fraction;

  assign open_valid = open_q[query_channel];
  assign open_age = open_age_q[query_channel];
  assign open_pending = open_pending_q[query_channel];
  assign open_rise = open_rise_q[query_channel];

  assign open_next_age = open_age_q[release_channel] + 3'd1;
  assign frozen_next_age = frozen_age_q[release_channel] + 3'd1;
  assign frozen_leaves = frozen_q[release_channel] && frozen_next_age == 3'(RELEASE);
  assign open_leaves = !frozen_leaves && open_q[release_channel] && open_next_age == 3'(RELEASE);

  assign resolved_fraction = action_resolve ? action_fraction : open_fraction_q[action_channel];

  assign busy = open_q | frozen_q;

  // release by age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_pileup <= 1'b0;
      release_amplitude <= '0;
      release_period <= '0;
      release_fraction <= '0;
      release_source <= '0;
    end else begin
      release_valid <= release_strobe && (frozen_leaves || open_leaves) && !flush && !chan_flush[release_channel];
      if (release_strobe) begin
        release_source <= release_channel;
      end
      if (release_strobe && frozen_leaves) begin
        release_pileup <= 1'b1;
        release_amplitude <= frozen_amplitude_q[release_channel];
        release_period <= frozen_period_q[release_channel];
        release_fraction <= frozen_fraction_q[release_channel];
      end else if (release_strobe) begin
        release_pileup <= 1'b0;
        release_amplitude <= open_amplitude_q[release_channel];
        release_period <= open_period_q[release_channel];
        release_fraction <= open_pending_q[release_channel] ? 4'd0 : open_fraction_q[release_channel];
      end
    end
  end

  // record slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= '0;
      open_pending_q <= '0;
      frozen_q <= '0;
      for (int k = 0; k < 4; k++) begin
        open_age_q[k] <= '0;
        open_period_q[k] <= '0;
        open_fraction_q[k] <= '0;
        open_rise_q[k] <= '0;
        open_amplitude_q[k] <= '0;
        frozen_age_q[k] <= '0;
        frozen_period_q[k] <= '0;
        frozen_fraction_q[k] <= '0;
        frozen_amplitude_q[k] <= '0;
      end
    end else begin
      if (release_strobe) begin
        if (open_q[release_channel]) begin
          open_age_q[release_channel] <= open_next_age;
        end
        if (frozen_q[release_channel]) begin
          frozen_age_q[release_channel] <= frozen_next_age;
        end
        if (frozen_leaves) begin
          frozen_q[release_channel] <= 1'b0;
        end
        if (open_leaves) begin
          open_q[release_channel] <= 1'b0;
        end
      end

      if (action_strobe) begin
        if (action_resolve) begin
          open_fraction_q[action_channel] <= action_fraction;
          open_pending_q[action_channel] <= 1'b0;
        end
        if (action_flag) begin
          if (open_q[action_channel]) begin
            frozen_q[action_channel] <= 1'b1;
            frozen_age_q[action_channel] <= open_age_q[action_channel];
            frozen_period_q[action_channel] <= open_period_q[action_channel];
            frozen_fraction_q[action_channel] <= resolved_fraction;
            frozen_amplitude_q[action_channel] <= open_amplitude_q[action_channel];
          end
          open_q[action_channel] <= 1'b1;
          open_age_q[action_channel] <= '0;
          open_period_q[action_channel] <= action_period;
          open_fraction_q[action_channel] <= '0;
          open_pending_q[action_channel] <= 1'b1;
          open_rise_q[action_channel] <= action_rise;
          open_amplitude_q[action_channel] <= '0;
        end
      end

      if (amplitude_strobe && open_q[amplitude_channel]) begin
        open_amplitude_q[amplitude_channel] <= amplitude_value;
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
    action_strobe && action_flag |-> !(open_q[action_channel] && frozen_q[action_channel]));

endmodule
