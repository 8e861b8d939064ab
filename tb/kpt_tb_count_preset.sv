`timescale 1ns/1ps
// This module reaches inside the design, so it stays out of the sign-off
// bench and is built only from tb/bench.f.
module kpt_tb_count_preset;
  import kpt_tb_pkg::*;

  initial begin
    count_preset_built = 1;
  end

  function automatic bit copies_agree(logic [COUNT_BITS-1:0] value);
    return kpt_tb.dut.u_time_base.count === value
        && kpt_tb.dut.u_part0.count === value
        && kpt_tb.dut.u_part1.count === value
        && kpt_tb.dut.u_part2.count === value
        && kpt_tb.dut.u_part3.count === value;
  endfunction

  function automatic void report(string when);
    model_errors++;
    $display("BENCH FAIL count preset %s: top %h, partitions %h %h %h %h", when,
             kpt_tb.dut.u_time_base.count, kpt_tb.dut.u_part0.count, kpt_tb.dut.u_part1.count,
             kpt_tb.dut.u_part2.count, kpt_tb.dut.u_part3.count);
  endfunction

  // held for one cycle away from any period boundary, then released, so the
  // flops keep the value and the partitions' carry flop follows it
  always @(negedge kpt_tb.clk) begin
    if (count_preset_request) begin
      if (!copies_agree(kpt_tb.dut.u_time_base.count)) begin
        report("before");
      end
      force kpt_tb.dut.u_time_base.count = count_preset_value;
      force kpt_tb.dut.u_part0.count = count_preset_value;
      force kpt_tb.dut.u_part1.count = count_preset_value;
      force kpt_tb.dut.u_part2.count = count_preset_value;
      force kpt_tb.dut.u_part3.count = count_preset_value;
      @(negedge kpt_tb.clk);
      release kpt_tb.dut.u_time_base.count;
      release kpt_tb.dut.u_part0.count;
      release kpt_tb.dut.u_part1.count;
      release kpt_tb.dut.u_part2.count;
      release kpt_tb.dut.u_part3.count;
      @(negedge kpt_tb.clk);
      if (!copies_agree(count_preset_value)) begin
        report("after");
      end
      count_preset_request = 0;
    end
  end
endmodule

bind kpt_tb kpt_tb_count_preset u_count_preset();
