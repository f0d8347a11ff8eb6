# RTL checks of gje_top that need every bench run to pass (coverage and mutants), on
# the design's runs with workload_activity in place of the workload run, whose
# locked case fails its fixed last-record cycle (signoff/pending). make writes the
# design file (make activity-gje_top).
include = "signoff/gje_top.limits.toml"
design = "build/activity/gje_top.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
