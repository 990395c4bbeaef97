include = "signoff/atsss.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atsss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atsss_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of a macro: a read returns the row from before a same-edge write, which the netlist reading of its array loses"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a macro, kept as written for the same reason"

[[mutants.keep]]
module = "fakeram_256x128"
reason = "behavioural model of a macro, kept as written for the same reason"
