# Global route of isoe with antenna and timing repair

set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/cts.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Buffers
# Hold repair sees every buffer outside the hold list barred while it runs.
set buffer_masters [lsort -unique [lmap cell [get_lib_cells *] {
  if {[$cell is_buffer]} {get_name $cell} else continue
}]]

proc bar_buffers_except {allowed} {
  set barred {}
  foreach name $::buffer_masters {
    if {$name in $allowed} continue
    set usable 1
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend barred $name
    }
  }
  set_dont_use $barred
  return $barred
}

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Layer adjustments
# Every cell pin is reached from M2 and M3, where detailed routing spends its time, so more of
# their capacity is held back there than above. M4 to M7 keep most of theirs for the streams
# that cross the block. The M7 reservation needs no adjustment, since the floorplan made it
# routing blockages.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_SIGNAL_LAYER) 0.15

# Route
# global_route stops on overflow, so a database written below has none.
pin_access
global_route -congestion_report_file $flow_dir/groute_congestion.rpt -verbose

# Timing with the tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $project_dir/constraints/isoe_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "$label %-4s setup WNS %7.1f ps, TNS %10.1f ps, hold WNS %6.1f ps, TNS %8.1f ps" \
      $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

report_slack "groute: before repair,"

# Incremental repair
# Slew and timing are repaired on global-route parasitics. Moved and new cells are then
# legalized and only their nets routed again. Slew is repaired to 25% below its limit, because
# on run 16's 44 pins over the limit after extraction the routed slew was 11 to 30% above the
# global-route figure.
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) {*}$::env(SETUP_REPAIR_EFFORT) -verbose
set barred [bar_buffers_except $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $barred
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_repair.rpt

# Hold again on the legalized route
# Legalizing 1,801 hold buffers and routing their nets took run 18's worst hold slack at FF from
# the 10 ps target to 4.9 ps, on SG macro write data among others. A second pass repairs
# against the new route, where few cells move.
estimate_parasitics -global_routing
report_slack "groute: after the first repair,"
global_route -start_incremental
set barred [bar_buffers_except $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $barred
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_repair.rpt

# Antennas
# The kit's technology LEF states no antenna rule, so this is expected to find nothing. It
# stays for the macros' inputs and for a kit update.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $flow_dir/groute_antennas.rpt
puts "groute: [ant::antenna_violation_count] antenna violations"

estimate_parasitics -global_routing
report_slack "groute:"
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/groute_paths.rpt
write_endpoint_slack $flow_dir/groute_slack.tsv
puts "groute: routed with no overflow, [llength [$block getInsts]] instances"

write_guides $flow_dir/groute.guide
write_db $flow_dir/groute.odb
write_sdc $flow_dir/groute.sdc
