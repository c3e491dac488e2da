# Read by ORFS at the end of its canonicalize step

# State encodings
# Every wire is marked so that fsm_detect passes it over, in both of the flow's synth passes.
# The state registers then keep the RTL's encoding and names, which the RTL comparison at
# sign-off pairs directly. A recoded one-hot register has no reset of its own and no RTL name.
setattr -set fsm_encoding {"none"} w:*

# Registers
# Each flip-flop is kept, so that synth never merges two that hold the same value (r_bank[1]
# and r_address[7] of the descriptor group, say) and every RTL register keeps a flop of its own
# name. The sign-off comparison pairs a merged register only by its behaviour in random runs,
# and runs from the ports seldom reach states such as task tags from 128 up.
yosys proc
setattr -set keep 1 {t:$*dff*}
