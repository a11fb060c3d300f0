kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 0.8

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_ru_msps"
min = 983.0
