# GJE engine, gje_bank partition, DDR5-5600 grade (1.4 GHz): limits from the engine specification
kind = "block"
kit = "asap7"
cells = 36000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.08
fakeregfile_128x64 = 1.75
