name,figure,value
kpt_part,bench_bist_cycles,5653
kpt_part,bench_update_cycles,16
kpt_part,cell_area_um2,639964
kpt_part,core_area_um2,1.30158e+06
kpt_part,die_area_um2,1.31537e+06
kpt_part,excepted_endpoints,0
kpt_part,exceptions,2
kpt_part,hold_slack_ns,0.08744
kpt_part,period_ns,8
kpt_part,power_mw,22.6646
kpt_part,setup_slack_ns,0
kpt_part,synth_cells,35251
kpt_part,timed_endpoints,44280
kpt_part,wire_length_um,2.47799e+06
kpt_top,bench_bist_cycles,5653
kpt_top,bench_update_cycles,16
kpt_top,cell_area_um2,441017
kpt_top,core_area_um2,6.64476e+06
kpt_top,die_area_um2,6.68287e+06
kpt_top,excepted_endpoints,6296
kpt_top,exceptions,9
kpt_top,hold_slack_ns,0.067651
kpt_top,max_delays_ns,28
kpt_top,period_ns,8
kpt_top,power_mw,124.914
kpt_top,setup_slack_ns,0.306644
kpt_top,synth_cells,16449
kpt_top,timed_endpoints,38188
kpt_top,wire_length_um,2.08614e+06
