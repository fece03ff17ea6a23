kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "defect_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_pixels_per_cycle"
min = 7.3

[[goal]]
figure = "die_area_um2"
max = 72954
