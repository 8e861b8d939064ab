module kpt_sram #(
  parameter int DEPTH = 64,
  parameter int MASK_GROUPS = 64,
  localparam int AW = $clog2(DEPTH),
  localparam int GROUP_BITS = 64 / MASK_GROUPS
) (
  input  logic          clk,
  input  logic          hold,
  input  logic          req,
  input  logic          write,
  input  logic [AW-1:0] addr,
  input  logic [63:0]   wdata,
  input  logic [63:0]   wmask,
  output logic [63:0]   rdata,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [AW-1:0] bist_addr,
  input  logic [63:0]   bist_din,
  input  logic [63:0]   bist_bm
);

  logic                   men_q;
  logic                   wen_q;
  logic                   ren_q;
  logic [AW-1:0]          addr_q;
  logic [63:0]            din_q;
  logic [MASK_GROUPS-1:0] group_q;
  logic [63:0]            bm_q;
  logic [63:0]            dout;
  logic [MASK_GROUPS-1:0] group_mask;

  // one mask flop for each group of bits that its users write alone
  for (genvar g = 0; g < MASK_GROUPS; g++) begin : g_group
    assign group_mask[g] = wmask[g * GROUP_BITS];
    assign bm_q[g * GROUP_BITS +: GROUP_BITS] = {GROUP_BITS{group_q[g]}};
  end

  // macro input registers, hold gates the enables ahead of them
  always_ff @(posedge clk) begin
    men_q <= req & ~hold;
    wen_q <= req & write & ~hold;
    ren_q <= req & ~write & ~hold;
    addr_q <= addr;
    din_q <= wdata;
    group_q <= group_mask;
  end

  // read data capture at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  generate
    if (DEPTH == 64) begin : g_64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm_q),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
      );
    end else if (DEPTH == 256) begin : g_256
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm_q),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
      );
    end else begin : g_512
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (din_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm_q),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
      );
    end
  endgenerate

  // a write mask must be the same across each group
  for (genvar g = 0; g < MASK_GROUPS; g++) begin : g_group_check
    assert property (@(posedge clk) req && write |-> wmask[g * GROUP_BITS +: GROUP_BITS] == {GROUP_BITS{wmask[g * GROUP_BITS]}});
  end

endmodule
