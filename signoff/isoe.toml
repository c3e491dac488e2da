# Guanaco-ISOE sign-off configuration for the flat block isoe
include = "signoff/isoe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/isoe.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isoe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isoe_shift.sdc"]

# regfile views: the kit ships a model with other ports, so we name our own
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"
