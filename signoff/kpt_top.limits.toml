kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = "sample*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "raw_in*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "event_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "raw_out*"
modes = ["func", "bist"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "time_sync"
modes = ["func", "bist"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "die_area_um2"
max = 6930000

[[goal]]
figure = "bench_update_cycles"
max = 16.0

[[goal]]
figure = "bench_bist_cycles"
max = 20000
