# GJE engine, top level, DDR5-5600 grade (1.4 GHz): limits from the engine specification
kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_tuples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_tuples_per_cycle_one_bank"
min = 1.0

# the outline of the 4800 grade at RTL freeze, so that the grades are interchangeable
# in the chip: a 5:1 strip
[[goal]]
figure = "die_area_um2"
max = 170274.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05

# every tuple a miss, the victims of each beat spread over the four banks
[[goal]]
figure = "bench_tuples_per_cycle_miss_spread"
min = 4.0
