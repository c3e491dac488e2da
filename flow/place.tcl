# Placement of isoe with the scan stitch, repair and legalization

set flow_dir $::env(FLOW_DIR)

# Picture
# save_image draws only in a GUI session, so the stage reruns this file in an offscreen GUI
# with PLACE_PICTURE set, and the picture is all that such a run makes. It shows the placement
# density (cells are below a pixel at this scale), the macros and M7, where the reserved bands
# stand between the supply straps.
if {[info exists ::env(PLACE_PICTURE)]} {
  read_db $flow_dir/place.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $area -resolution [expr {([lindex $area 3] - [lindex $area 1]) / 800.0}] \
    $::env(PLACE_PICTURE)
  exit
}

set design_input $flow_dir/pdn.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

# Clock-gate and port models
# The constraints add the port model to the core budgets when its figures are loaded.
source $project_dir/flow/gate_latency.tcl
read_sdc $project_dir/constraints/isoe_flow.sdc

# Estimation RC fitted to extraction
source $project_dir/flow/tech/rc_fit.tcl
# The fit's minimum-length trees (alpha 0) turned the scan_en net, with its 32,000 loads, into
# a chain of 178 buffers in repair (10.1 ns from the port, run 15), so placement keeps the tools'
# default tree shape and takes only the fitted per-um figures.
set_routing_alpha 0.3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Clock-gate latency
# Each clock gate's clock pin arrives before its registers by the insertion delay of its gated
# subtree, as the tree will build it, so that timing-driven placement and the repair below see
# the enable paths into the gates as the tree will time them.
set gate_pins [set_gate_latency "place:"]
puts [format "place: port model adds %.1f ps to the core input budgets and %.1f ps to the output budgets" \
  {*}$port_latency_fit]

# Layers
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Global placement
# The target density is set 10 points above the average over the free rows, and at least
# 0.60, so that cells gather by connectivity and each bin keeps room for repair, the clock
# tree and hold buffers. Legalization starts to move cells far above about 65%.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set average [expr {$cell_area / $row_area}]
set density [expr {max(0.60, $average + 0.10)}]
puts [format "place: cells %.1f um2 over %.1f um2 of rows, average %.3f, target density %.2f" \
  $cell_area $row_area $average $density]
# CI's placement leaves out the timing-driven mode, whose virtual repair takes most of the stage,
# since its checks look at constraints, edges, keep-outs and chains, not at slack.
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
  global_placement -routability_driven -density $density
} else {
  global_placement -timing_driven -routability_driven -density $density
}

# Scan stitch
# The clk flops are cut into 16 vertical strips of equal count, west to east, and each strip
# is one chain: north up its west half and south down its east half, so that it starts and
# ends near the scan pins on the south edge. The pclk flops form chain 16 in the same way.
# A chain takes SI from the previous flop's QN, so every stage inverts.
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property ne "NULL"} {
    dict lappend domains [$property getValue] $inst
  }
}

proc centre {object} {
  set box [$object getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops} {
  set located [lsort -real -index 1 [lmap inst $flops {concat $inst [centre $inst]}]]
  set half [expr {[llength $located] / 2}]
  set west [lsort -real -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $located $half end]]
  lmap item [concat $west $east] {lindex $item 0}
}

proc strips {flops count} {
  set located [lsort -real -index 1 [lmap inst $flops {concat $inst [centre $inst]}]]
  set total [llength $located]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend result [lmap item [lrange $located $first $last] {lindex $item 0}]
  }
  return $result
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low. Once the port has moved to the chain, the tie and any
# buffer between it and the port go too, unless they drive something else.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} break
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
}

set chains [strips [dict get $domains clk] 16]
lappend chains [dict get $domains pclk]
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# isoe scan chains, written by flow/place.tcl"
set index 0
foreach flops $chains {
  set clock [expr {$index < 16 ? "clk" : "pclk"}]
  set order [serpentine $flops]
  set net [port_net "scan_in\[$index\]"]
  set length 0
  set points [list [centre [$block findBTerm "scan_in\[$index\]"]]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    lappend points [centre $inst]
  }
  drive_port "scan_out\[$index\]" $net
  lappend points [centre [$block findBTerm "scan_out\[$index\]"]]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  puts [format "place: chain %2d %-4s %5d flops, %6.0f um port to port" $index $clock [llength $order] $length]
  puts $chain_file "chain $index clock $clock length [llength $order] in scan_in\[$index\] out scan_out\[$index\]"
  incr index
}
close $chain_file

# Clock gates take their test enable from scan_en, directly or through the buffers that
# timing-driven placement may have put into its tree.
set scan_en [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_en]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ni $enable_nets} {
      puts "place: clock gate [$inst getName] SE moved to scan_en"
      $pin disconnect
      $pin connect $scan_en
    }
  }
}

# Landing checks
# CI takes the flow only through global placement, so with PLACE_UNTIL=global the stitched
# placement is legalized, so that the keep-outs can be checked, and written, and the stage ends
# here.
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
  detailed_placement
  write_db $flow_dir/place_global.odb
  puts "place: stopped after global placement and the scan stitch"
  exit
}

# Constants
# Synthesis leaves one tie cell per module and fans its net out through buffers, up to 1,451
# constant mask bits of the DAU requests from one TIELO. Repair leaves tie nets alone, so run 09
# signed off with a 16.7 ns slew on that net. The buffers go, and each constant input then gets
# a tie cell of its own next to it.
foreach tie $tie_cells {
  lassign [split $tie /] tie_master tie_pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set tie_net [[$inst findITerm $tie_pin] getNet]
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
    }
  }
  repair_tie_fanout -separation 0.5 $tie
}

# Clock gates at their registers
# The tree builder moves each clock gate to the centre of the bounding box of its registers, up
# to 72 um from where global placement left it (run 24), and the enable net into the gate grows
# by that much after placement has timed and repaired it. The gates go there now, before the
# repair, and legalization below gives them a site. Macro clock pins leave the gated nets before
# the tree is built, so they do not count here either.
set moved_gates 0
set largest_move 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [gated_loads [[$inst findITerm GCLK] getNet]] {
    if {[[$iterm getInst] isBlock]} continue
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [centre $inst] old_x old_y
  set move [expr {abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation [expr {round(($x - [um [$master getWidth]] / 2) * $dbu)}] \
    [expr {round(($y - [um [$master getHeight]] / 2) * $dbu)}]
  set largest_move [expr {max($largest_move, $move)}]
  incr moved_gates
}
puts [format "place: %d clock gates moved to the centre of their registers, up to %.1f um" \
  $moved_gates $largest_move]

# Repair
# Setup is repaired to the stage's margin above zero, with ideal clocks and the clock-gate
# latency model, so that the loss from placement to extracted timing is covered here as it is at
# the tree and at global route.
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts [format "place: slow corner WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/place_paths.rpt
# Placement's slack with ideal clocks, the clock-gate latency model and its own estimation RC,
# as its repair saw it, for the stage margins
write_endpoint_slack $flow_dir/place_slack.tsv

write_db $flow_dir/place.odb
write_sdc $flow_dir/place.sdc
write_verilog $flow_dir/place.v
