+define+FUNCTIONAL
tb/top/kpt_summed_spectrum_tb.sv
rtl/kpt_summed_spectrum.sv
rtl/kpt_incrementer.sv
rtl/kpt_sram.sv
rtl/kpt_bist_engine.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
