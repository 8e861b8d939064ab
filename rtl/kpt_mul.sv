module kpt_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic               issued;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      issued <= 1'b0;
    end else begin
      issued <= issue;
      if (issue) begin
        a_q <= a;
        b_q <= b;
      end
    end
  end

  // product register, used two cycles after issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (issued) begin
      product <= a_q * b_q;
    end
  end

endmodule
