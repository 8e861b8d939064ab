module kpt_raw_stage (
  input  logic        clk,
  input  logic [65:0] raw_in,
  output logic [65:0] raw_out
);

  logic [65:0] stage_one;
  logic [65:0] stage_two;

  // the capture bus owner's two stages, no functional reset
  always_ff @(posedge clk) begin
    stage_one <= raw_in;
    stage_two <= stage_one;
  end

  assign raw_out = stage_two;

endmodule
