# Extraction of the routed isoe for the post-route ECO, in a session of its own

set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/droute.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
set platform_dir [file dirname [file dirname $tech_lef]]

# extract_parasitics drops the router's patches from the database it runs on, so it runs here
# and the ECO session reads the SPEF with an untouched database.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_input.spef
puts "eco_extract: routed database extracted"
