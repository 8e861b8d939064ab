tb/top/kpt_bridge_tb.sv
rtl/kpt_reg_bridge.sv
rtl/kpt_reg_bridge_ctrl.sv
rtl/kpt_reg_bridge_clk.sv
rtl/kpt_sync.sv
rtl/kpt_reset_sync.sv
rtl/kpt_reset_mux.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
