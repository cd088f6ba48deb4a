# Tigress-STE block limits, from the specification
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2
clock_slew_ps = 50

[timing]
max_slew_ns = 0.080

# func mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.3793
uncertainty_ns = [0.008, 0.020]

# shift mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# func mode port budgets
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pos_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# shift mode port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR drop
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5

# blend throughput, normalized to eight lanes
[[goal]]
figure = "tile_cycles_8_lanes"
value = "bench_tile_cycles * bench_lanes / 8"
max = 600000

# outline frozen at RTL freeze: 426.168 x 284.040 um bounding rectangle of the L
[[goal]]
figure = "die_area_um2"
max = 121049

[[goal]]
figure = "die_width_um"
max = 426.17

[[goal]]
figure = "die_height_um"
max = 284.05
