# Post-route ECO of isoe on the routed database

set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/droute.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $project_dir/constraints/isoe_flow.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_SIGNAL_LAYER) 0.15

# Extracted timing
# The routed database is extracted in a session of its own, and its slack decides whether
# timing needs repair here. Each corner reads the same SPEF, since ASAP7's rules hold one model.
# The constraints set port loads, so the SPEF is read again after them.
exec openroad -no_init -exit [file join [file dirname [info script]] eco_extract.tcl] \
  > $flow_dir/eco_extract.log 2>@ stderr
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/eco_input.spef
  }
}
read_parasitics
read_sdc $project_dir/constraints/isoe_flow.sdc
set_propagated_clock [all_clocks]
read_parasitics

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: $label %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, TNS %8.1f ps" \
      $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Clock arrival at each clk register at the slow corner, macros and clock gates left out
proc clk_register_arrivals {} {
  set arrivals {}
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco: no timing pin for [$iterm getName]"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
    lappend arrivals [list $inst [get_property $pin arrival_max_rise]]
  }
  if {![llength $arrivals]} {
    error "eco: no clk registers found"
  }
  return $arrivals
}

# Skew aim with 5 ps kept for the final extraction
set skew_limit 55.0

proc find_misses {label} {
  report_slack $label
  set ::slew_misses [sta::max_slew_violation_count]
  puts "eco: $::slew_misses pins over their slew limit"
  set ::setup_miss [expr {[sta::worst_slack -max -corner slow] < 0}]
  set ::hold_miss [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast]) < 0}]
  set arrivals [lmap item [clk_register_arrivals] {lindex $item 1}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set ::skew_miss [expr {$latest - $earliest > $::skew_limit}]
  puts [format "eco: $label clk registers at %.1f to %.1f ps, skew %.1f ps against %.0f ps" \
    $earliest $latest [expr {$latest - $earliest}] $::skew_limit]
}
find_misses "routed,"

# Nothing to do
# A database placed with one tie cell per constant input has no tie net with more than one load,
# and one that meets timing after extraction is passed on as it stands.
set shared_ties 0
foreach tie $tie_cells {
  lassign [split $tie /] tie_master tie_pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set tie_net [[$inst findITerm $tie_pin] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] > 2} {
      incr shared_ties
    }
  }
}
if {$shared_ties == 0 && !$setup_miss && !$hold_miss && $slew_misses == 0 && !$skew_miss} {
  puts "eco: no tie net has more than one load, timing is met and the skew is within its aim, the database is passed on unchanged"
  write_db $flow_dir/eco.odb
  write_def $flow_dir/eco.def
  write_sdc $flow_dir/eco.sdc
  exit
}

# Swaps in place
# The swaps need no route. STA's worst-slack figures went stale after swapMaster on run 13's
# database (-626 ps against +5.9 ps in report_checks), so the SPEF is read again before they
# are taken.
if {$shared_ties == 0} {
  source [file join [file dirname [info script]] eco_swap.tcl]
  read_parasitics
  find_misses "after swaps,"
  write_db $flow_dir/eco_swapped.odb
  write_def $flow_dir/eco_swapped.def
  write_sdc $flow_dir/eco_swapped.sdc
  set buffering [expr {$setup_miss || $hold_miss || $slew_misses > 0}]
  if {!$buffering} {
    if {$skew_miss} {
      puts "eco: the skew stays above its limit"
    }
    foreach name {odb def sdc} {
      file rename -force $flow_dir/eco_swapped.$name $flow_dir/eco.$name
    }
    exit
  }
} else {
  write_db $flow_dir/eco_swapped.odb
  write_def $flow_dir/eco_swapped.def
  write_sdc $flow_dir/eco_swapped.sdc
}

remove_fillers
global_route -start_incremental

# Unchanged cells stay put
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Constants
# Run 09 was placed before the placement stage gave every constant input its own tie cell, and
# one TIELO there fed 1,451 DAU mask bits through buffers with a 16.7 ns slew. The buffers go,
# each constant input gets a tie cell next to it, and the old tie nets lose their wires. On a
# database placed with that fix, nothing here changes.
set removed 0
set old_ties {}
foreach tie $tie_cells {
  lassign [split $tie /] tie_master tie_pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set tie_net [[$inst findITerm $tie_pin] getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] <= 2} continue
    lappend old_ties [$tie_net getName]
    foreach load [$tie_net getITerms] {
      set buffer [$load getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getBTerms]]} continue
      foreach sink [$output getITerms] {
        if {[$sink isOutputSignal]} continue
        $sink disconnect
        $sink connect $tie_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  # repair_tie_fanout replaces every tie cell of its master, so it runs only where a tie net is
  # shared, or a clean database would get thousands of new tie cells.
  if {$shared_ties > 0} {
    repair_tie_fanout -separation 0.5 $tie
  }
}
foreach name $old_ties {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $removed buffers on tie nets removed, [llength $old_ties] tie nets split"

# Timing
# Setup and hold misses left by the route are repaired against the extracted parasitics, with
# small margins so that few cells change: setup to 5 ps, hold to 2 ps with the hold buffers alone.
# Cells that are resized or added, and their nets, are routed again below.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set locked_names [lmap inst $locked {$inst getName}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Slew
# repair_design sees no extracted parasitics here, only wire loads, so it misses the resistive
# branches that put routed loads over the slew limit (20 loads of one 65-load net on run 28).
# The loads over the limit therefore move to a new buffer at their centre, which the old net
# drives. Where a driver pin is over the limit, the farther half of its loads move.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_loads [dict create]
foreach line [split $slew_report \n] {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] < 4 || ![string is double -strict [lindex $words 1]]} continue
  set iterm [sta::sta_to_db_pin [get_pins [lindex $words 0]]]
  set net [$iterm getNet]
  if {[$iterm isInputSignal]} {
    dict set slow_loads [$net getName] [$iterm getName] 1
    continue
  }
  lassign [$iterm getAvgXY] found drive_x drive_y
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend loads [list [$load getName] [expr {abs($x - $drive_x) + abs($y - $drive_y)}]]
  }
  set loads [lsort -real -index 1 $loads]
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    dict set slow_loads [$net getName] [lindex $load 0] 1
  }
}
set slew_buffer BUFx6f_ASAP7_75t_L
dict for {net_name pins} $slow_loads {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin_name [dict keys $pins] {
    lassign [[$block findITerm $pin_name] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size $pins]
  set location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
    [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
  insert_buffer -buffer_cell $slew_buffer -net [get_nets $net_name] \
    -load_pins [get_pins [dict keys $pins]] -location $location \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts "eco: $count loads of $net_name over the slew limit move to a $slew_buffer at $location"
}

# Pin swaps, cloning and buffer removal would move loads between nets whose wires stay, so the
# repair only resizes and inserts buffers.
if {$setup_miss} {
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}
if {$hold_miss} {
  set barred {}
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[$cell is_buffer] && $name ni $hold_cells} {
      lappend barred $name
    }
  }
  set_dont_use $barred
  repair_timing -hold -hold_margin 2 -verbose
  unset_dont_use $barred
}
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set kept {}
foreach name $locked_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set locked $kept
puts "eco: timing repair changed or added $changed_cells cells on [dict size $changed_nets] nets"

# A new tie cell keeps one site clear on each side. Abutting a scan flop, it left the flop's SE
# pin without an access point (DRT-1231 in the first ECO of run 09).
set_placement_padding -masters [lmap tie $tie_cells {lindex [split $tie /] 0}] -left 1 -right 1
detailed_placement
set_placement_padding -masters [lmap tie $tie_cells {lindex [split $tie /] 0}] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Neighbours of new cells
# A new cell can take the access point of a pin beside it that the router has already used,
# and detailed route then stops with DRT-1231 on a net that was not touched. Every net on a
# cell that abuts a new one loses its wires, so that its pins get access points again.
set dbu [$block getDefUnits]
proc bucket_key {y x} {
  return "$y,[expr {int($x / (2 * $::dbu))}]"
}
set buckets [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  for {set edge [$box xMin]} {$edge <= [$box xMax] + 2 * $dbu} {incr edge [expr {2 * $dbu}]} {
    dict lappend buckets [bucket_key $y $edge] $inst
  }
}
set unlocked [dict create]
foreach inst $locked {
  dict set unlocked [$inst getName] 1
}
set rewired [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $unlocked [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set near {}
  foreach edge [list [$box xMin] [$box xMax]] {
    if {[dict exists $buckets [bucket_key $y $edge]]} {
      lappend near {*}[dict get $buckets [bucket_key $y $edge]]
    }
  }
  foreach other $near {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - 10 || [$other_box xMin] > [$box xMax] + 10} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set rewired [$net getName] $net
    }
  }
}
foreach net [concat [dict values $rewired] [dict values $changed_nets]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rewired] nets beside new cells lose their wires"

# Route
# Only nets without wires are routed again, along new guides. The route can still stop with
# DRT-1231 on a pin of an untouched net that has lost its access point. That net then loses its
# wires too and the route runs again.
global_route -end_incremental

set route_attempts 4
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -output_drc $flow_dir/eco_drc.rpt -verbose 1
  } message]} {
    break
  }
  puts "eco: route attempt $attempt stopped: $message"
  if {$attempt >= $route_attempts || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    # The repaired database cannot be routed, so the database with the swaps alone goes on to
    # extraction and sign-off, where the misses show.
    puts "eco: FAILED to route the repair, the routed database is passed on with the swaps alone"
    foreach name {odb def sdc} {
      file rename -force $flow_dir/eco_swapped.$name $flow_dir/eco.$name
    }
    exit
  }
  set iterm [$block findITerm [string map {\\ ""} $pin_name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin_name]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net found for pin $pin_name"
  }
  set net [$iterm getNet]
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "eco: [$net getName] loses its wires for pin $pin_name"
}
if {![design_is_routed -verbose]} {
  error "eco: nets are left unrouted"
}
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
file delete $flow_dir/eco_swapped.odb $flow_dir/eco_swapped.def $flow_dir/eco_swapped.sdc

drt::check_drc -output_file $flow_dir/eco_check.rpt
set markers 0
set stream [open $flow_dir/eco_check.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $stream
puts "eco: $markers DRC markers from the router's checker"
write_sdc $flow_dir/eco.sdc
