# every data path twice as slow on the late side, which breaks the partition
# input budgets and the memory read paths
set_timing_derate -late -data -cell_delay 2.0
set_timing_derate -late -data -net_delay 2.0
