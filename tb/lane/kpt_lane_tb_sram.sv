module kpt_lane_tb_sram (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] words [64];
  logic        req_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic [63:0] dout;

  initial begin
    for (int i = 0; i < 64; i++) begin
      words[i] = '0;
    end
    req_q = 1'b0;
    dout = '0;
    rdata = '0;
  end

  // input registers, macro access, output capture: data usable three cycles after the request
  always @(posedge clk) begin
    req_q <= req;
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
    if (req_q && write_q) begin
      words[addr_q] <= (words[addr_q] & ~wmask_q) | (wdata_q & wmask_q);
    end
    if (req_q && !write_q) begin
      dout <= words[addr_q];
    end
    rdata <= dout;
  end

endmodule
