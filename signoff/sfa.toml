include = "signoff/sfa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sfa/synth/sfa.v"
def = "build/sfa/6_final.def"
gds = "build/sfa/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfa_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL ties scan_out low"
