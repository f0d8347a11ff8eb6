# Combining partition of the null-skipping revision, laid as an ECO on the base layout
include = "signoff/gje_combine.limits.toml"
design = "designs/gje_combine_eco.json"
patience = 3

[vars]
build = "build/gje_combine_eco"
base = "build/gje_combine"

[files]
synth = "$build/synth/gje_combine.v"
def = "$build/final/gje_combine.def"
gds = "$build/final/gje_combine.gds"

# The ECO adds cells and changes nothing else of the base layout that the table
# can hold. Two items are left out, with what the first run measured
# (run record "Null-skipping ECO of the combining partition"):
# - placement: the repair resizes some cells on the new nets and the legalizer may
#   move them by a few sites (11 in the first run), which cells_moved counts against
#   the goal below. Every unchanged cell is locked in the ECO stage.
# - layers V4 to M6: the router reroutes a few dozen nets next to the changed ones
#   on these layers (84 shapes on M5 in the first run), so the layers can't be held
#   although the changed nets route on M2 to M4. The power grid is left to the grid
#   and ir checks.
[frozen]
start = "$base/final/gje_combine.def"
keep = ["outline", "pins", "pin_order", "clock_tree"]

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 400

# modes
[[mode]]
name = "func"
sdc = ["constraints/gje_combine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gje_combine.sdc"]

# Port budgets as in the base revision, whose sign-off configuration derives them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.583]
output_ns = [0.0, 0.499]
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
lib = "build/macros/fakeregfile_64x64.lib"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan of the base layout and the chains are stitched by location after its placement; the ECO adds no flop"
