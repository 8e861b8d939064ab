name,figure,value
kpt_part,bench_bist_cycles,5653
kpt_part,bench_update_cycles,16
kpt_part,cell_area_um2,639409
kpt_part,core_area_um2,1.35209e+06
kpt_part,die_area_um2,1.36615e+06
kpt_part,excepted_endpoints,0
kpt_part,exceptions,2
kpt_part,hold_slack_ns,0.068781
kpt_part,period_ns,8
kpt_part,power_mw,23.1811
kpt_part,setup_slack_ns,0
kpt_part,synth_cells,35251
kpt_part,timed_endpoints,44280
kpt_part,wire_length_um,2.47383e+06
kpt_top,bench_bist_cycles,5653
kpt_top,bench_update_cycles,16
kpt_top,cell_area_um2,439821
kpt_top,core_area_um2,6.85039e+06
kpt_top,die_area_um2,6.8891e+06
kpt_top,excepted_endpoints,6232
kpt_top,exceptions,9
kpt_top,hold_slack_ns,0.035294
kpt_top,max_delays_ns,28
kpt_top,period_ns,8
kpt_top,power_mw,125.903
kpt_top,setup_slack_ns,1.32915
kpt_top,synth_cells,16449
kpt_top,timed_endpoints,38188
kpt_top,wire_length_um,2.14394e+06
