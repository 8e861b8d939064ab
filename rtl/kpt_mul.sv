module kpt_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic               issued;
  logic               operand_clk;
  logic               product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  kpt_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  kpt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  // operand registers
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
    end
  end

  // product register, used two cycles after issue
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= a_q * b_q;
    end
  end

endmodule
