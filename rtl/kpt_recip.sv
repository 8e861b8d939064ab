module kpt_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] mantissa,
  output logic [14:0] reciprocal
);

  logic [14:0]        mantissa_q;
  logic [14:0]        seed;
  logic [14:0]        seed_q1;
  logic [14:0]        seed_q2;
  logic [14:0]        seed_q3;
  logic signed [31:0] first_product;
  logic signed [31:0] second_product;
  logic signed [15:0] correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_q <= '0;
      seed_q1 <= '0;
      seed_q2 <= '0;
      seed_q3 <= '0;
      reciprocal <= '0;
    end else begin
      mantissa_q <= mantissa;
      seed_q1 <= seed;
      seed_q2 <= seed_q1;
      seed_q3 <= seed_q2;
      reciprocal <= second_product[28:14];
    end
  end

  // seed table, 2^20 / (65 + 2i): 1/x at the middle of each of 32 intervals of [1, 2)
  always_comb begin
    case (mantissa_q[13:9])
      5'd0: seed = 15'd16131;
      5'd1: seed = 15'd15650;
      5'd2: seed = 15'd15196;
      5'd3: seed = 15'd14768;
      5'd4: seed = 15'd14364;
      5'd5: seed = 15'd13981;
      5'd6: seed = 15'd13617;
      5'd7: seed = 15'd13273;
      5'd8: seed = 15'd12945;
      5'd9: seed = 15'd12633;
      5'd10: seed = 15'd12336;
      5'd11: seed = 15'd12052;
      5'd12: seed = 15'd11781;
      5'd13: seed = 15'd11522;
      5'd14: seed = 15'd11275;
      5'd15: seed = 15'd11037;
      5'd16: seed = 15'd10810;
      5'd17: seed = 15'd10591;
      5'd18: seed = 15'd10381;
      5'd19: seed = 15'd10180;
      5'd20: seed = 15'd9986;
      5'd21: seed = 15'd9799;
      5'd22: seed = 15'd9619;
      5'd23: seed = 15'd9446;
      5'd24: seed = 15'd9279;
      5'd25: seed = 15'd9118;
      5'd26: seed = 15'd8962;
      5'd27: seed = 15'd8811;
      5'd28: seed = 15'd8665;
      5'd29: seed = 15'd8525;
      5'd30: seed = 15'd8388;
      5'd31: seed = 15'd8256;
      default: seed = 15'd0;
    endcase
  end

  // one Newton step: r = s * (2 - m * s)
  kpt_mul u_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, mantissa_q}),
    .b       ({1'b0, seed}),
    .product (first_product)
  );

  assign correction = 16'(17'd32768 - {1'b0, first_product[29:14]});

  kpt_mul u_second (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, seed_q3}),
    .b       (correction),
    .product (second_product)
  );

endmodule
