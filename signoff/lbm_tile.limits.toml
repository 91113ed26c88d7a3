kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 13250.0
