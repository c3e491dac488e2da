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

# Unreachable case arms. Each state register is loaded with values of its own enum only, so no
# input reaches the default arm of a case that lists every value.
[[coverage.exclude]]
module = "isoe_cpl"
text = ["default: begin"]
reason = "free_state case lists all eleven states; the register never holds another code"

[[coverage.exclude]]
module = "isoe_rx_place"
text = ["default: begin"]
reason = "walk_state case lists all six states; the register never holds another code"

[[coverage.exclude]]
module = "isoe_tx_builder"
text = ["default: begin"]
reason = "builder state case lists all fourteen states; the register never holds another code"

[[coverage.exclude]]
module = "isoe_tx_sched"
text = ["default: begin"]
reason = "pop_state, cmd_state and done_state cases list all their states; the registers never hold another code"

[[coverage.exclude]]
module = "isoe_tx_stream"
text = ["default: begin"]
reason = "phase case lists all five phases; the register never holds another code"
