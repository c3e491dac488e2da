# Clock arrival at every clk register of a routed isoe database, by clock-gate group, at the slow corner

set flow_dir $::env(FLOW_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set design_input $flow_dir/$stage.odb
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/isoe_flow.sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef -corner slow $flow_dir/final_slow.spef
} else {
  estimate_parasitics -placement
}
set limit_ps 60.0

set block [ord::get_db_block]
set buffers {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    dict set buffers [get_name $cell] 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Damage
# With DAMAGE=1 one register's clock pin gets four buffers in front of it, in this session only,
# so that the check can be seen to fail.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set victim NULL
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  set pin [$victim findITerm CLK]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $master damage_$index]
    set net [odb::dbNet_create $block damage_net_$index]
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$victim getLocation]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  puts "clock_skew: damaged copy, four buffers in front of [$victim getName]"
}

# Sinks
# A register belongs to the first clock gate above it, or to none. Macros are listed apart,
# since each has a buffer of its own.
set registers {}
set groups {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $buffers $master] || [string match ICG* $master]} continue
  set clock_pin {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      set clock_pin $pin
      break
    }
  }
  if {$clock_pin eq {}} continue
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {[$inst isBlock]} {
    lappend macros [list [$inst getName] $arrival]
    continue
  }
  set gate none
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set gate [$driver getName]
      break
    }
    if {![dict exists $buffers $driver_master]} break
    set net [[$driver findITerm A] getNet]
  }
  lappend registers [list [$inst getName] $gate $arrival]
  dict lappend groups $gate $arrival
}
if {![llength $registers]} {
  puts "clock_skew: FAIL no clk registers found in $design_input"
  exit 1
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set arrivals [lsort -real [lmap item $registers {lindex $item 2}]]
set count [llength $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set average [mean $arrivals]
set spread [expr {$latest - $earliest}]
puts [format "clock_skew: %d clk registers at %s, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $count $stage $earliest $latest $average $spread]
puts [format "clock_skew: 1st to 99th percentile %.1f to %.1f ps" \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {99 * $count / 100}]]]

set group_means {}
dict for {gate values} $groups {
  if {$gate ne "none"} {
    lappend group_means [expr {[mean $values] - $average}]
  }
}
if {[dict exists $groups none]} {
  set free [dict get $groups none]
  puts [format "clock_skew: %d ungated registers %.1f to %.1f ps" [llength $free] \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
}
if {[llength $group_means]} {
  puts [format "clock_skew: %d gated groups, means %.1f to %.1f ps from the register mean" \
    [llength $group_means] [tcl::mathfunc::min {*}$group_means] [tcl::mathfunc::max {*}$group_means]]
}
if {[llength $macros]} {
  set offsets [lmap item $macros {expr {[lindex $item 1] - $average}}]
  puts [format "clock_skew: %d macros %.1f to %.1f ps from the register mean" [llength $macros] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# The damaged copy writes a table of its own, so that the real one stays for reading.
set table $flow_dir/clock_skew_$stage[expr {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ? "_damaged" : ""}].tsv
set stream [open $table w]
puts $stream "register\tgate\tarrival_ps"
foreach item $registers {
  puts $stream [join $item \t]
}
close $stream

if {$spread > $limit_ps} {
  puts [format "clock_skew: FAIL skew %.1f ps between clk registers, aim %.0f ps" $spread $limit_ps]
  exit 1
}
puts [format "clock_skew: pass, skew %.1f ps within %.0f ps" $spread $limit_ps]
exit 0
