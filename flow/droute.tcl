# Detailed route of isoe with fill

set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/groute.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "droute: $design_input has no global route"
}

# Fill
# Fill and decap cells go in ahead of the router, so that it sees their M1 shapes. Decaps
# placed after routing can break spacing to the wires already there.
filler_placement $filler_cells
check_placement -verbose
global_connect

# Route
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -output_drc $flow_dir/droute_drc.rpt -output_maze $flow_dir/droute_maze.log -verbose 1
if {![design_is_routed -verbose]} {
  error "droute: nets are left unrouted"
}
check_antennas -report_file $flow_dir/droute_antennas.rpt
puts "droute: [ant::antenna_violation_count] antenna violations"
global_connect

# Database and DEF
# Both are written before anything extracts parasitics, which would drop the router's patches.
write_db $flow_dir/droute.odb
write_def $flow_dir/droute.def

# Checks
# The router's checker runs again on the whole die. Markers that it finds at the edges of its
# own tiles are not real, but are counted here like the rest.
drt::check_drc -output_file $flow_dir/droute_check.rpt
set markers 0
set stream [open $flow_dir/droute_check.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $stream
puts "droute: $markers DRC markers from the router's checker"

set ::clock_tree_built 1
read_sdc $project_dir/constraints/isoe_flow.sdc
set_propagated_clock [all_clocks]
write_sdc $flow_dir/droute.sdc
