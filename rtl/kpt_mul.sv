module kpt_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [23:0] low_q;
  logic signed [23:0] high_q;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
    end
  end

  // two half products, then their sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      product <= '0;
    end else begin
      low_q <= 24'(a_q * $signed({1'b0, b_q[7:0]}));
      high_q <= 24'(a_q * $signed(b_q[15:8]));
      product <= (32'(high_q) <<< 8) + 32'(low_q);
    end
  end

endmodule
