kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "timestep_fill_cycles"
value = "bench_timestep_cycles - 2048 / bench_tiles"
max = 28

[[goal]]
figure = "die_area_um2"
max = 273700.0
