# RTL checks of gje_combine that need every bench run to pass (coverage and mutants), on
# the design's runs with workload_activity in place of the workload run, whose
# locked case fails its fixed last-record cycle (signoff/pending). make writes the
# design file (make activity-gje_combine).
include = "signoff/gje_combine.limits.toml"
design = "build/activity/gje_combine.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
