# Insertion delay below each clock gate of a built tree, for placement's clock-gate latency model
#
# Placement times with ideal clocks, where a clock gate's clock pin arrives with its registers.
# On the built tree it arrives earlier by the gate's own delay and the subtree below it, since the
# tree balances each gated group's registers against the ungated ones. This script measures that
# insertion delay on a database with a tree, at the slow corner, and fits it against what
# placement can see of each gate: the count of registers that its gated clock net drives, and the
# half-perimeter of their bounding box. scripts/gate_latency_fit.py turns the table into
# flow/gate_latency_fit.tcl.
#
# Environment: FLOW_DIR, THREADS, GATE_STAGE (cts, groute or final; final reads the extracted
# slow SPEF) and GATE_TABLE, the table to write.

set flow_dir $::env(FLOW_DIR)
set stage $::env(GATE_STAGE)
set design_input $flow_dir/$stage.odb
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $project_dir/constraints/isoe_flow.sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  set spef $flow_dir/final_slow.spef
  if {![file readable $spef]} {
    error "gate_latency: $spef is missing"
  }
  read_spef -corner slow $spef
} else {
  estimate_parasitics -placement
}

source $project_dir/flow/gate_latency.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

set table [open $::env(GATE_TABLE) w]
puts $table "gate\tregisters\thpwl_um\tclock_pin_ps\tregister_mean_ps\tinsertion_ps"
set count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [gated_loads [[$inst findITerm GCLK] getNet]]
  if {![llength $loads]} {
    puts "gate_latency: [$inst getName] drives no register, left out"
    continue
  }
  set arrivals {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lappend arrivals [pin_arrival $iterm]
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set clock_pin [pin_arrival [$inst findITerm CLK]]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] [llength $loads] $hpwl \
    $clock_pin $mean [expr {$mean - $clock_pin}]]
  incr count
}
close $table
if {!$count} {
  error "gate_latency: no clock gate with registers found"
}
puts "gate_latency: $count clock gates measured on the $stage database"
