# Join bank partition (u_bank0 to u_bank3), DDR5-5600 grade (1.4 GHz)
include = "signoff/gje_bank_5600.limits.toml"
design = "designs/gje_bank_5600.json"

[vars]
build = "build/5600/gje_bank"

[files]
synth = "$build/synth/gje_bank.v"
def = "$build/final/gje_bank.def"
gds = "$build/final/gje_bank.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/gje_bank.sdc"]
vars = { GRADE = "5600" }

[[mode]]
name = "shift"
sdc = ["constraints/gje_bank.sdc"]
vars = { GRADE = "5600" }

# Inputs come from a top flop through its band stage and get 65% outside (464 ps),
# at least 20 ps, which leaves them the 250 ps inside that they have at the 4800
# grade; outputs get 60% outside because the port register and port buffer need
# about 150 ps at SS. The specification's sections Clocking and Speed grades derive
# both.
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
# Their Liberty is a run-time copy (make sram-views) with the kit's timing and no
# power of its own, because the limits add the specification's power per SRAM
# (power.macro_mw) to what Liberty gives.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
lib = "build/5600/macros/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = "build/5600/macros/fakeregfile_128x64.lib"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"
