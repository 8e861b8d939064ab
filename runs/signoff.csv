name,figure,value
kpt_part,bench_bist_cycles,5653
kpt_part,bench_update_cycles,16
kpt_part,cell_area_um2,394768
kpt_part,core_area_um2,788738
kpt_part,die_area_um2,799475
kpt_part,excepted_endpoints,0
kpt_part,exceptions,2
kpt_part,hold_slack_ns,0.083342
kpt_part,period_ns,8
kpt_part,power_mw,14.6713
kpt_part,setup_slack_ns,0.64552
kpt_part,synth_cells,21098
kpt_part,timed_endpoints,28758
kpt_part,wire_length_um,1.27948e+06
kpt_top,bench_bist_cycles,5653
kpt_top,bench_update_cycles,16
kpt_top,cell_area_um2,436064
kpt_top,core_area_um2,4.51927e+06
kpt_top,die_area_um2,4.55072e+06
kpt_top,excepted_endpoints,6264
kpt_top,exceptions,9
kpt_top,hold_slack_ns,0.068289
kpt_top,max_delays_ns,28
kpt_top,period_ns,8
kpt_top,power_mw,92.4703
kpt_top,setup_slack_ns,1.45357
kpt_top,synth_cells,16437
kpt_top,timed_endpoints,38188
kpt_top,wire_length_um,1.84641e+06
