`timescale 1ns/1ps
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);
  import kpt_tb_pkg::*;

  localparam int DEPTH = 256;

  logic [63:0] memory [0:DEPTH-1];
  logic [63:0] read_data;

  // port select
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // stuck-at fault
  string name;
  int fault = -1;
  int seen_generation = 0;

  // power-up contents are not zero, so that every word the design reads
  // before writing it shows up in the results
  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      memory[i] = {32'hc3a5_0000 | 32'(i), 32'h5a3c_0000 | 32'(i)};
    end
  end

  initial begin
    name = $sformatf("%m");
    if ($test$plusargs("list_macros")) begin
      $display("macro %s", name);
    end
  end

  function automatic logic [63:0] apply_fault(logic [63:0] word, logic [7:0] at);
    logic [63:0] result;
    result = word;
    if (fault >= 0 && at == 8'(fault_address[fault])) begin
      result[fault_bit[fault]] = fault_value[fault];
    end
    return result;
  endfunction

  always @(posedge clock) begin
    logic [63:0] merged;
    if (fault_generation != seen_generation) begin
      seen_generation = fault_generation;
      fault = fault_slot(name, DEPTH);
      if (fault >= 0) begin
        fault_matches[fault]++;
      end
    end
    if (enable && write) begin
      merged = apply_fault((memory[address] & ~mask) | (data & mask), address);
      memory[address] <= merged;
      if (read) begin
        read_data <= merged;
      end
    end
    else if (enable && read) begin
      read_data <= apply_fault(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

  // no operation in the cycle before, at and after a change of A_BIST_EN
  logic bist_en_last;
  logic bist_en_before;
  logic operation_last;
  logic operation_before;
  wire operation = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));

  // The history holds power-up values until two edges after the checks start,
  // which a run from a random state fills with anything.
  int unsigned checked_edges = 0;

  always @(posedge A_CLK) begin
    if (macro_checks_enabled && checked_edges >= 2 && (bist_en_last === ~bist_en_before) && (bist_en_last !== 1'bx)) begin
      if (operation !== 1'b0 || operation_last !== 1'b0 || operation_before !== 1'b0) begin
        model_errors++;
        $display("BENCH FAIL %s: access next to an A_BIST_EN change (%b %b %b)", name, operation_before, operation_last, operation);
        $error("macro access next to an A_BIST_EN change");
      end
    end
    if (macro_checks_enabled && checked_edges < 2) begin
      checked_edges++;
    end
    bist_en_before <= bist_en_last;
    bist_en_last <= A_BIST_EN;
    operation_before <= operation_last;
    operation_last <= operation;
  end
endmodule
