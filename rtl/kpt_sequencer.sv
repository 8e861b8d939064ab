module kpt_sequencer #(
  parameter int CHANNELS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,
  input  logic                scan_en,
  input  logic                period_end,
  input  logic [35:0]         count,
  input  logic [CHANNELS-1:0] enable,
  input  logic                in_valid,
  input  logic [17:0]         in_data,
  output logic                sample_ready,
  output logic [CHANNELS-1:0]        sample_valid,
  output logic [CHANNELS-1:0][13:0]  sample_value,
  output logic [35:0]         stamp_period
);

  // transfer at the port: valid and our own ready at the same edge
  logic       ready_seen;
  logic       accept;
  logic [3:0] channel;
  logic [13:0] value;
  logic       wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= sample_ready;
    end
  end

  assign accept = in_valid & ready_seen & ~hold;
  assign channel = in_data[17:14];
  assign value = in_data[13:0];
  logic [15:0] enable_map;

  // channels beyond the lanes present read as disabled
  assign enable_map = 16'(enable);
  assign wanted = accept & enable_map[channel];

  // accepting bank
  logic [CHANNELS-1:0]       bank_valid;
  logic [CHANNELS-1:0][13:0] bank_value;

  // samples that wait for a free slot, in arrival order
  logic [1:0]        wait_valid;
  logic [1:0][3:0]   wait_channel;
  logic [1:0][13:0]  wait_value;

  logic [15:0]       occupied;
  logic              to_bank;
  logic              to_wait;
  logic              drain;
  logic [1:0]        wait_next;

  always_comb begin
    occupied = 16'(bank_valid);
    drain = wait_valid[0] & ~period_end & ~occupied[wait_channel[0]];
    to_bank = wanted & ~wait_valid[0] & (period_end | ~occupied[channel]);
    to_wait = wanted & ~to_bank;
    wait_next = wait_valid;
    if (drain) begin
      wait_next = {1'b0, wait_valid[1]};
    end
    if (to_wait) begin
      if (wait_next[0]) begin
        wait_next[1] = 1'b1;
      end else begin
        wait_next[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_value <= '0;
      wait_valid <= '0;
      wait_channel <= '0;
      wait_value <= '0;
      sample_ready <= 1'b0;
    end else if (hold) begin
      bank_valid <= '0;
      wait_valid <= '0;
      sample_ready <= 1'b0;
    end else begin
      if (period_end) begin
        bank_valid <= '0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (drain && wait_channel[0] == 4'(c)) begin
          bank_valid[c] <= 1'b1;
          bank_value[c] <= wait_value[0];
        end
        if (to_bank && channel == 4'(c)) begin
          bank_valid[c] <= 1'b1;
          bank_value[c] <= value;
        end
      end
      if (drain) begin
        wait_channel[0] <= wait_channel[1];
        wait_value[0] <= wait_value[1];
      end
      if (to_wait) begin
        if (wait_next[1]) begin
          wait_channel[1] <= channel;
          wait_value[1] <= value;
        end else begin
          wait_channel[0] <= channel;
          wait_value[0] <= value;
        end
      end
      wait_valid <= wait_next;
      sample_ready <= (wait_next == 2'b00);
    end
  end

  // registered ready lets one more sample in after a wait starts, two entries cover it
  assert property (@(posedge clk) disable iff (!rst_n) to_wait |-> !wait_valid[1] || drain);

  // processing bank, loaded once per period
  logic gclk;

  kpt_clock_gate u_gate (
    .clk         (clk),
    .enable      (period_end | hold),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
      sample_value <= '0;
      stamp_period <= '0;
    end else if (hold) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= bank_valid;
      sample_value <= bank_value;
      stamp_period <= count;
    end
  end

endmodule
