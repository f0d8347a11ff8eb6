# Combining partition of the null-skipping revision, DDR5-5600 grade (1.4 GHz), laid as
# an ECO on the base layout of the grade
include = "signoff/gje_combine_5600.limits.toml"
design = "designs/gje_combine_eco_5600.json"
patience = 3

[vars]
build = "build/5600/gje_combine_eco"
base = "build/5600/gje_combine"

[files]
synth = "$build/synth/gje_combine.v"
def = "$build/final/gje_combine.def"
gds = "$build/final/gje_combine.gds"

# The ECO is a metal-only change of the base: its gates are spares that the base
# already holds, so the cells, their places and the fill are the base's, and so are
# the layers below M1. The router may reroute signal nets beside the changed ones on
# M1 to M6; the supply wiring there is compared by make eco-grid-check. The layers
# above M6 carry no partition wiring and are held.
[frozen]
start = "$base/final/gje_combine.def"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 400

# modes
[[mode]]
name = "func"
sdc = ["constraints/gje_combine.sdc"]
vars = { GRADE = "5600" }

[[mode]]
name = "shift"
sdc = ["constraints/gje_combine.sdc"]
vars = { GRADE = "5600" }

# Port budgets as in the base revision, whose sign-off configuration derives them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.464]
output_ns = [0.0, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# memories
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib = "build/5600/macros/fakeregfile_64x64.lib"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, spare flops included, are swapped in or placed in the base layout and stitched by location after its placement; the ECO adds no flop"
