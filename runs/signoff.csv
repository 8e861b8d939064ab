name,figure,value
kpt_part,bench_bist_cycles,5653
kpt_part,bench_update_cycles,16
kpt_part,cell_area_um2,656328
kpt_part,core_area_um2,1.22492e+06
kpt_part,die_area_um2,1.23967e+06
kpt_part,excepted_endpoints,0
kpt_part,exceptions,2
kpt_part,hold_slack_ns,0.083324
kpt_part,period_ns,8
kpt_part,power_mw,42.8475
kpt_part,setup_slack_ns,1.02248
kpt_part,synth_cells,33372
kpt_part,timed_endpoints,50745
kpt_part,wire_length_um,2.0344e+06
kpt_top,bench_bist_cycles,5653
kpt_top,bench_update_cycles,16
kpt_top,cell_area_um2,449583
kpt_top,core_area_um2,6.38016e+06
kpt_top,die_area_um2,6.41751e+06
kpt_top,excepted_endpoints,6240
kpt_top,exceptions,9
kpt_top,hold_slack_ns,0.137511
kpt_top,max_delays_ns,28
kpt_top,period_ns,8
kpt_top,power_mw,205.538
kpt_top,setup_slack_ns,1.07017
kpt_top,synth_cells,16437
kpt_top,timed_endpoints,38188
kpt_top,wire_length_um,2.06496e+06
