module kpt_recip (
  input  logic [4:0]  index,
  output logic [14:0] seed
);

  // 2^20 / (65 + 2i): 1/x at the middle of each of 32 intervals of [1, 2)
  always_comb begin
    case (index)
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

endmodule
