# Read by ORFS at the end of its canonicalize step

# State encodings
# Every wire is marked so that fsm_detect passes it over, in both of the flow's synth passes.
# The state registers then keep the RTL's encoding and names, which the RTL comparison at
# sign-off pairs directly. A recoded one-hot register has no reset of its own and no RTL name.
setattr -set fsm_encoding {"none"} w:*
