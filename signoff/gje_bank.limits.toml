# GJE engine, gje_bank partition: limits from the engine specification
kind = "block"
kit = "asap7"
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.5
fakeregfile_128x64 = 1.5

# outline at RTL freeze, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20806.0
