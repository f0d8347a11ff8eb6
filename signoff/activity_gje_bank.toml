# RTL checks of gje_bank that need every bench run to pass (coverage and mutants), on
# the design's runs with workload_activity in place of the workload run, whose
# locked case fails its fixed last-record cycle (signoff/pending). make writes the
# design file (make activity-gje_bank).
include = "signoff/gje_bank.limits.toml"
design = "build/activity/gje_bank.json"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
