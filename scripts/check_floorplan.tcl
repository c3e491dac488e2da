# Floorplan, scan and threshold-voltage targets of a placed or routed isoe database

set flow_dir $::env(FLOW_DIR)
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} else {
  set database $flow_dir/place.odb
}
read_db $database
puts "check_floorplan: reading $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set violations 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc violation {message} {
  puts "check_floorplan: FAIL $message"
  incr ::violations
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Damage
# With DAMAGE=1 one pin goes to the wrong edge and one macro is turned, in this session's
# copy only, so that the check can be seen to fail.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set pin {cmd_data[0]}
  set box [[$block findBTerm $pin] getBBox]
  place_pin -pin_name $pin -layer M4 -location [list [um [$die xMax]] [um [$box yMin]]] -pin_size {0.24 0.024}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set corner [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      $inst setLocation {*}$corner
      $inst setPlacementStatus LOCKED
      puts "check_floorplan: damaged copy, $pin moved to the east edge, [$inst getName] turned to R180"
      break
    }
  }
}

# Utilization at floorplan
# Synthesized cells and macros over the core of the floorplan database, taps left out. The
# outline was sized at RTL freeze for 52% of that freeze's 19,284.2 um2 of cells and 5,056.1 um2
# of macros, so the target is held against that area. Fixes made after the freeze for review
# cases add cells to the same outline, and the current netlist's figure is reported beside it.
set freeze_area [expr {19284.2 + 5056.1}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_dir/floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set freeze_utilization [expr {100.0 * $freeze_area / $core_area}]
if {abs($freeze_utilization - 52.0) > 1.0} {
  violation [format "utilization of the RTL freeze's area %.2f%%, target 52%% within 1 point" $freeze_utilization]
} else {
  pass [format "utilization of the RTL freeze's area %.2f%%, of the current netlist %.2f%%" \
    $freeze_utilization $utilization]
}

# Outline
set aspect [expr {$core_height / $core_width}]
if {abs($aspect / 1.6 - 1) > 0.02} {
  violation [format "core aspect %.4f, target 1.6 within 2%%" $aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]
}

# Documented outline and pin counts
# Chip integration plans with the die and the pin counts in the integration notes, so they must
# be the ones built. The damaged run reads a copy that still gives the first freeze's die.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set notes $project_dir/doc/integration.rst
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set stream [open $notes]
  set text [string map {"175.392 by 278.640 um" "168.912 by 267.840 um"} [read $stream]]
  close $stream
  set notes $flow_dir/integration_damaged.rst
  set stream [open $notes w]
  puts -nonewline $stream $text
  close $stream
}
set stream [open $notes]
set text [read $stream]
close $stream
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {![regexp {The die is ([0-9.]+) by ([0-9.]+) um} $text -> noted_width noted_height]} {
  violation "no die size found in $notes"
} elseif {abs($noted_width - $die_width) > 0.0005 || abs($noted_height - $die_height) > 0.0005} {
  violation [format "integration notes give a die of %s x %s um, the database has %.3f x %.3f um" \
    $noted_width $noted_height $die_width $die_height]
} else {
  pass [format "die %.3f x %.3f um as in the integration notes" $die_width $die_height]
}
set noted_pins {}
foreach {match row count} [regexp -all -inline {\* - (West, upper half|West, lower half|East|South)\n\s+- [^\n]*\n\s+- ([0-9]+)} $text] {
  dict set noted_pins $row $count
}
set built_pins {"West, upper half" 0 "West, lower half" 0 East 0 South 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
    west {
      if {2 * $y > [$die yMin] + [$die yMax]} {
        dict incr built_pins "West, upper half"
      } else {
        dict incr built_pins "West, lower half"
      }
    }
    east {dict incr built_pins East}
    south {dict incr built_pins South}
  }
}
set pin_rows_differ 0
dict for {row count} $built_pins {
  if {![dict exists $noted_pins $row]} {
    violation "the integration notes' pin table has no row $row"
    incr pin_rows_differ
  } elseif {[dict get $noted_pins $row] != $count} {
    violation "the integration notes give [dict get $noted_pins $row] pins for $row, the database has $count"
    incr pin_rows_differ
  }
}
if {!$pin_rows_differ} {
  pass "pin counts as in the integration notes: $built_pins"
}

# Pin edges
# cmd_ and cpl_ in the upper half of the west edge, dma_ in the lower half, tcp_ on the east
# edge, and APB, scan, clocks and resets on the south edge.
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set edge_count {west 0 east 0 south 0 north 0}
set pin_violations 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict incr edge_count $edge
  set upper [expr {[$box yMin] + [$box yMax] > 2 * $die_middle}]
  switch -glob $name {
    cmd_* - cpl_* {set expected west; set half upper}
    dma_* {set expected west; set half lower}
    tcp_* {set expected east; set half {}}
    apb_* - scan_* - clk - rst_n - pclk - presetn {set expected south; set half {}}
    default {set expected none; set half {}}
  }
  if {$edge ne $expected} {
    violation "pin $name is on the $edge edge, expected $expected"
    incr pin_violations
  } elseif {$half eq "upper" && !$upper || $half eq "lower" && $upper} {
    violation "pin $name is in the wrong half of the $edge edge, expected the $half half"
    incr pin_violations
  }
}
if {!$pin_violations} {
  pass "pins by edge: $edge_count"
}

# Macros
# North row: descriptor regfiles flush with the core's top. South row: the others flush with
# its bottom. In each row, sorted west to east, macros stand in pairs of one master, MY then
# R0, with a channel between them, so that both pin edges face it.
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? "north" : "south"}]
  dict lappend rows $row [list [$box xMin] $inst]
  if {[$inst getOrient] ni {R0 MY}} {
    violation "macro [$inst getName] is in [$inst getOrient], expected R0 or MY"
  }
  if {$row eq "north" && [$box yMax] != [$core yMax] || $row eq "south" && [$box yMin] != [$core yMin]} {
    violation "macro [$inst getName] is not flush with the core edge of the $row row"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    violation "macro [$inst getName] is [$inst getPlacementStatus], expected fixed"
  }
}
foreach {row macros} $rows {
  set before $violations
  set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]
  foreach {west east} $macros {
    if {$east eq {} || [[$west getMaster] getName] ne [[$east getMaster] getName] ||
        [$west getOrient] ne "MY" || [$east getOrient] ne "R0" ||
        [[$east getBBox] xMin] <= [[$west getBBox] xMax]} {
      violation "macro [$west getName] in the $row row has no facing partner across a channel"
    }
  }
  if {$violations == $before} {
    pass "$row row, [llength $macros] macros"
  }
}

# Halos
# Each macro has a hard placement blockage reaching MACRO_HALO beyond it inside the core,
# and no cell overlaps that keep-out.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set needed [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x0 <= [lindex $needed 0] && $y0 <= [lindex $needed 1] && $x1 >= [lindex $needed 2] && $y1 >= [lindex $needed 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    violation "macro [$inst getName] has no keep-out of $::env(MACRO_HALO) um"
  }
  dict set keep_outs [$inst getName] $needed
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {macro keep_out} $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      dict lappend intruders $macro [$inst getName]
    }
  }
}
dict for {macro cells} $intruders {
  violation "[llength $cells] cells lie in the keep-out of $macro, the first [lindex $cells 0]"
}
pass "[dict size $keep_outs] macro keep-outs checked"

# Clock domains
# Each clock port is traced through buffers, inverters and clock gates to its flops.
proc buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

set domain {}
foreach clock {clk pclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach sink [sinks $net] {
      lassign $sink kind iterm
      if {$kind ne "pin"} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set domain [$inst getName] $clock
      }
    }
  }
}

# Scan chains
# Chain k runs from scan_in[k] through SI and QN of scan flops, across buffers only, to
# scan_out[k]. Chains 0 to 15 are in clk and chain 16 in pclk, every scan flop is in exactly
# one chain, the clk chains are within 10% of each other, and the pclk chain is no more than
# 10% longer than the longest clk chain.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set expected [expr {$chain < 16 ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set crossed 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next {}
    set scan_sinks 0
    foreach sink [sinks $net] {
      lassign $sink kind object
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$chain\]"} {
          set ended 1
          incr scan_sinks
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        set next [$object getInst]
        incr scan_sinks
      }
    }
    if {$scan_sinks != 1} {
      violation "chain $chain: net [$net getName] reaches $scan_sinks scan inputs or outputs, expected one"
      break
    }
    if {$ended} break
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      violation "chain $chain: $name is no scan flop or is in a chain already"
      break
    }
    dict set scan_flops $name 1
    if {![dict exists $domain $name] || [dict get $domain $name] ne $expected} {
      incr crossed
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    violation "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$crossed} {
    violation "chain $chain has $crossed flops outside $expected"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  violation "$unchained scan flops are in no chain"
}
set clk_lengths [lrange $lengths 0 15]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
if {$shortest < 0.9 * $longest} {
  violation "clk chains from $shortest to $longest flops, more than 10% apart"
}
if {[lindex $lengths 16] > 1.1 * $longest} {
  violation "the pclk chain has [lindex $lengths 16] flops, over 10% more than the longest clk chain"
}
pass "chains of $shortest to $longest flops in clk and [lindex $lengths 16] in pclk"

# Scan enable
# Every scan flop's SE and every clock gate's test enable hang on scan_en.
set enabled {}
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
  lassign $sink kind iterm
  if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SE"} {
    dict set enabled [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![dict exists $enabled [$inst getName]]} {
    violation "[$inst getName] takes SE from elsewhere than scan_en"
  }
}
pass "[dict size $enabled] scan and test enables on scan_en"

# Signal layers
# The flow's top signal layer must be M7 or lower, and so must every pin.
set top [$tech findLayer M7]
set setting [$tech findLayer $::env(MAX_SIGNAL_LAYER)]
if {$setting eq "NULL" || [$setting getRoutingLevel] > [$top getRoutingLevel]} {
  violation "the flow routes signals up to $::env(MAX_SIGNAL_LAYER), above M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        violation "pin [$bterm getName] is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
pass "signals up to $::env(MAX_SIGNAL_LAYER)"

# M7 reservation
# A track counts as reserved when an M7 obstruction covers it over the whole core height.
set tracks 0
set reserved 0
foreach x [[$block findTrackGrid $top] getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  incr tracks
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top && [$box xMin] < $x && [$box xMax] > $x &&
        [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
      incr reserved
      break
    }
  }
}
if {3 * $reserved < $tracks} {
  violation "M7 reservation covers $reserved of $tracks core tracks, less than a third"
} else {
  pass [format "M7 reservation %d of %d core tracks (%.1f%%)" $reserved $tracks [expr {100.0 * $reserved / $tracks}]]
}

# SLVT share
# Standard cells only: macros, taps, fill and decaps are left out of both counts.
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master getType] ne "CORE"} continue
  incr standard_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $standard_cells}]
if {$slvt_share > 35.0} {
  violation [format "SLVT share %.1f%% of %d cells, limit 35%%" $slvt_share $standard_cells]
} else {
  pass [format "SLVT share %.1f%% (%d of %d cells)" $slvt_share $slvt_cells $standard_cells]
}

if {$violations} {
  puts "check_floorplan: $violations violations"
  exit 1
}
puts "check_floorplan: clean"
exit 0
