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
hold = { scan_en = 0, scan_mode = 0, "SDF*/SE" = 0, "SDF*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, and the RTL ties scan_out low; SE and SI of every scan flop are held too, since with the chain wired and only scan_en held the rtl comparison loses its register pairing"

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

# Clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.q"]
modes = ["func"]
reason = "APB reset, set asynchronously in its two-stage synchronizer and released synchronously; the second stage (stage2 in the RTL, named after the output q by synthesis) feeds only u_apb_reset_stage.retime1, and the APB logic takes its reset from retime2 behind it, so it is asserted at a pclk edge too"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.q"]
modes = ["func"]
reason = "core reset, set asynchronously in its two-stage synchronizer and released synchronously; the second stage (stage2 in the RTL, named after the output q by synthesis) feeds only u_core_reset_stage.retime1, and the core logic, the port gates and the flushes take their reset from retime2 and the three port copies g_port_copy.g_copy[i].port_reset behind it, so it is asserted at a clk edge too"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_p", "u_apb_regs.ack_c", "u_apb_regs.busy_c", "u_apb_regs.core_reset_c", "u_apb_regs.irq_status"]
reason = "request, acknowledge and busy levels of the APB handshake, the core reset level and the interrupt status, each through isoe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.paddr_q", "u_apb_regs.pwdata_q", "u_apb_regs.pwrite_q"]
reason = "APB address, data and direction are held from the request until the acknowledge returns, and the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data_c", "u_apb_regs.error_c"]
reason = "core read data and error are held until the next request, and the APB side takes them when the synchronized acknowledge arrives"
