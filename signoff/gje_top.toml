# Engine top level, with the partitions hardened
include = ["signoff/gje_top.limits.toml", "signoff/gje_top.bumps.toml"]
design = "designs/gje_top.json"
patience = 2

[vars]
build = "build/gje_top"
combine = "build/gje_combine"
bank = "build/gje_bank"

[files]
synth = "$build/synth/gje_top.v"
def = "$build/final/gje_top.def"
gds = "$build/final/gje_top.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/gje_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gje_top.sdc"]

# partitions
[[macro]]
name = "gje_combine"
lef = "$combine/views/gje_combine.lef"
gds = "$combine/final/gje_combine.gds"
lib = { slow = "$combine/views/gje_combine_slow.lib", typical = "$combine/views/gje_combine_typical.lib", fast = "$combine/views/gje_combine_fast.lib" }

[[macro]]
name = "gje_bank"
lef = "$bank/views/gje_bank.lef"
gds = "$bank/final/gje_bank.gds"
lib = { slow = "$bank/views/gje_bank_slow.lib", typical = "$bank/views/gje_bank_typical.lib", fast = "$bank/views/gje_bank_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, "u_combine/scan_in*" = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement; each partition's scan_in is then fed through a lock-up latch from the top's chain, and it is held because with scan_en at 0 no partition reads it, which each partition's own equivalence shows"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the engine ignores s_axis_tlast: every beat's type travels in s_axis_tuser (GJE engine interface, section Packets)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lock-up latch stands where each scan chain enters a partition, whose clock tree is not the top's"
