# Insertion delay below each clock gate of a built tree, for placement's clock-gate latency model
#
# Placement times with ideal clocks, where a clock gate's clock pin arrives with its registers.
# On the built tree it arrives earlier by the gate's own delay and the subtree below it, since the
# tree balances each gated group's registers against the ungated ones. This script measures that
# insertion delay on a database with a tree, at the slow corner, and fits it against what
# placement can see of each gate: the count of registers that its gated clock net drives, and the
# half-perimeter of their bounding box. It also measures what the tree adds to the core port
# paths, which placement's port model takes. scripts/gate_latency_fit.py turns the tables into
# flow/gate_latency_fit.tcl.
#
# Environment: FLOW_DIR, THREADS, GATE_STAGE (cts, groute or final; final reads the extracted
# slow SPEF), GATE_TABLE, PORT_TABLE and CLOCK_TABLE, the tables to write.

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

# Clock arrival at the slow corner
# The port budgets count from a reference register near the mean arrival, so an input path
# starts at its late arrival and ends at a register's early one, and an output path the other way.
proc slow_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^} [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "gate_latency: no slow-corner clk arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
if {$reference eq ""} {
  error "gate_latency: the port budgets name no reference register for clk"
}
set early {}
set late {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  lappend early [slow_arrival $pin min]
  lappend late [slow_arrival $pin max]
}
set table [open $::env(CLOCK_TABLE) w]
puts $table "reference\treference_early_ps\treference_late_ps\tregisters\tregister_early_ps\tregister_late_ps"
puts $table [format "%s\t%.1f\t%.1f\t%d\t%.1f\t%.1f" [get_full_name $reference] [slow_arrival $reference min] \
  [slow_arrival $reference max] [llength $early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
close $table

# Hold buffers on the input paths
# The tree's hold repair pads each input, and an input that also feeds logic carries that delay
# on its setup path. Each input's worst setup path gives the padding and its count of logic cells.
set table [open $::env(PORT_TABLE) w]
puts $table "port\tlogic_cells\thold_ps\tslack_ps"
set count 0
foreach port [get_ports -filter "direction == input" {cmd_* cpl_* dma_* tcp_*}] {
  set path [find_timing_paths -from $port -path_delay max -corner slow]
  if {$path eq ""} continue
  set logic 0
  set hold 0.0
  set previous 0.0
  foreach point [get_property $path points] {
    set time [get_property $point arrival]
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      set master [[[$pin instance] cell] name]
      if {[regexp {(^|/)hold\d+/Y$} [get_full_name $pin]]} {
        set hold [expr {$hold + $time - $previous}]
      }
      if {[$pin is_driver] && ![string match BUF* $master] && ![string match INV* $master]} {
        incr logic
      }
    }
    set previous $time
  }
  puts $table [format "%s\t%d\t%.1f\t%.1f" [get_full_name $port] $logic $hold [get_property $path slack]]
  incr count
}
close $table
if {!$count} {
  error "gate_latency: no timed core input port found"
}
puts "gate_latency: $count core input ports measured"
