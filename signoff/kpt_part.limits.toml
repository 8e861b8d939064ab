kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[goal]]
figure = "bench_update_cycles"
max = 16.0

[[goal]]
figure = "die_area_um2"
max = 1374000
