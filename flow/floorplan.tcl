# Floorplan of isoe with its pins, macros, M7 reservation and taps

set flow_dir $::env(FLOW_DIR)
set design_input $::env(NETLIST)
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
read_sdc $project_dir/constraints/isoe_flow.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set platform_dir [file dirname [file dirname $tech_lef]]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Outline
# The core is sized from the synthesized cells and macros at 52% and 1.6 times as tall as wide.
# Its height is a whole number of 2.16 um steps (8 rows, 45 M4 tracks), so that macros flush with
# the top or bottom edge have their M4 pins on tracks. The width is a multiple of 0.432 um, a
# whole number of sites and of M1, M3, M4 and M5 pitches. Of the nearby step pairs we take the
# one whose worse error, against a point of utilization or 1% of aspect, is smallest.
set utilization 0.52
set aspect 1.6
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set best_error {}
foreach height_step {-1 0 1} {
  set height [expr {(round(sqrt($core_target * $aspect) / 2.16) + $height_step) * 2.16}]
  foreach width_step {-1 0 1} {
    set width [expr {(round($height / $aspect / 0.432) + $width_step) * 0.432}]
    set error [expr {max(abs(($cell_area + $macro_area) / ($width * $height) - $utilization) / 0.01,
                         abs($height / $width - $aspect) / ($aspect * 0.01))}]
    if {$best_error eq {} || $error < $best_error} {
      set best_error $error
      set core_width $width
      set core_height $height
    }
  }
}

# Frozen outline
# The outline was fixed at RTL freeze from the derivation above, on that commit's synthesis. It
# stays fixed for integration, so a later synthesis only reports what it would have derived.
set frozen_width 171.072
set frozen_height 274.320
puts [format "floorplan: derived core %.3f x %.3f um, frozen core %.3f x %.3f um" \
  $core_width $core_height $frozen_width $frozen_height]
set core_width $frozen_width
set core_height $frozen_height

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f %.3f)" \
  $die_width $die_height $core_width $core_height $core_left $core_bottom]
puts [format "floorplan: utilization %.2f%%, aspect %.4f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_height / $core_width}]]

# Macro roles
# Masters give the memory group. The descriptor regfiles carry their lane and bank in the
# instance name, matched by the two expressions below in either order. Connection and R2T
# regfiles share a master, and R2T instances are told apart by name.
set descriptor_name {lane {lane\D*(\d+)} bank {bank\D*(\d+)}}
set r2t_name {r2t}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

set descriptor {}
foreach inst [instances_of fakeregfile_128x64] {
  set key {}
  foreach field {lane bank} {
    if {![regexp [dict get $descriptor_name $field] [$inst getName] -> number]} {
      error "floorplan: no $field in descriptor regfile [$inst getName]"
    }
    lappend key $number
  }
  if {[dict exists $descriptor $key]} {
    error "floorplan: two descriptor regfiles for lane and bank $key"
  }
  dict set descriptor $key $inst
}
set connection {}
set r2t {}
foreach inst [instances_of fakeregfile_64x64] {
  if {[regexp $r2t_name [$inst getName]]} {
    lappend r2t $inst
  } else {
    lappend connection $inst
  }
}
set scatter [instances_of fakeram_256x64]
if {[dict size $descriptor] != 8 || [llength $connection] != 4 || [llength $r2t] != 2 || [llength $scatter] != 2} {
  error "floorplan: expected 8 descriptor, 4 connection, 2 R2T and 2 SG macros, found\
    [dict size $descriptor], [llength $connection], [llength $r2t] and [llength $scatter]"
}

# Macro rows
# Every macro has its signal pins on the west edge of its master, on M4. A facing pair puts
# the west macro in MY and the east one in R0, so both pin edges face the channel between
# them. Pairs stand back to back, and the outer macros are flush with the core edges: any gap
# would leave rows too short for a tap. What width remains is shared evenly by the channels.
proc place_row {macros channels at_top} {
  set width 0
  foreach inst $macros {
    set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
  }
  set channel [expr {floor(($::core_width - $width) / $channels / 0.054) * 0.054}]
  set x $::core_left
  set index 0
  foreach inst $macros {
    set master [$inst getMaster]
    set y [expr {$at_top ? $::core_top - [um [$master getHeight]] : $::core_bottom}]
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    if {$index == [llength $macros] - 1} {
      set x [expr {$::core_right - [um [$master getWidth]]}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.0005 || abs([um [$box yMin]] - $y) > 0.0005} {
      error "floorplan: [$inst getName] moved off ($x, $y) to ([um [$box xMin]], [um [$box yMin]])"
    }
    set x [expr {$x + [um [$master getWidth]] + ($index % 2 ? 0 : $channel)}]
    incr index
  }
  return $channel
}

set north {}
foreach lane {0 1 2 3} {
  lappend north [dict get $descriptor [list $lane 0]] [dict get $descriptor [list $lane 1]]
}
set north_channel [place_row $north 4 1]
set south [concat $scatter $connection $r2t]
set south_channel [place_row $south 4 0]
puts [format "floorplan: channels %.3f um in the north row, %.3f um in the south row" \
  $north_channel $south_channel]

# Halos
set halo $::env(MACRO_HALO)
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set y0 [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set x1 [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set y1 [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
  puts [format "floorplan: macro %-50s %-20s %s at (%.3f %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Taps
# Rows are cut around each macro and its halo, and every remaining row gets end caps and taps
# 25 um apart in a checkerboard, so no cell is more than 30 um from a tap on either well.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# M7 reservation
# A third of the core's M7 tracks is left for chip buses in eight vertical bands, evenly
# spaced and centred in eighths of the core width. Each band is whole tracks and runs the full
# height of the die.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [lmap x [$m7_grid getGridX] {
  set x [um $x]
  if {$x < $core_left || $x > $core_right} continue
  set x
}]
set m7_pitch [um [$m7 getPitch]]
set bands 8
set band_tracks [expr {int(ceil([llength $m7_tracks] / 3.0 / $bands))}]
set band_period [expr {$core_width / $bands}]
set reserved 0
for {set band 0} {$band < $bands} {incr band} {
  set centre [expr {$core_left + ($band + 0.5) * $band_period}]
  set first [expr {int(round(($centre - [lindex $m7_tracks 0]) / $m7_pitch - $band_tracks / 2.0))}]
  set x0 [expr {[lindex $m7_tracks $first] - $m7_pitch / 2}]
  set x1 [expr {[lindex $m7_tracks [expr {$first + $band_tracks - 1}]] + $m7_pitch / 2}]
  odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] 0 \
    [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
  incr reserved $band_tracks
}
puts [format "floorplan: M7 reservation %d of %d core tracks (%.1f%%) in %d bands of %d" \
  $reserved [llength $m7_tracks] [expr {100.0 * $reserved / [llength $m7_tracks]}] $bands $band_tracks]

# Pins
# West edge: command queue and completions in the upper half, host DMA in the lower half.
# East edge: both TOE streams. South edge: APB, scan, clocks and resets, in the channels of
# the south macro row. Spans beside a macro, with its halo, are left free. Each edge's pins
# are spread evenly over its free spans in interface and bit order, alternating between M4
# and M6 on the side edges, and each is put on the nearest free track of its layer.
proc pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set blocked {left {} right {} bottom {}}
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  set y0 [expr {[um [$box yMin]] - $halo}]
  set y1 [expr {[um [$box yMax]] + $halo}]
  if {[um [$box yMin]] <= $core_bottom} {
    set y0 0
    dict lappend blocked bottom [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box xMax]] + $halo}]]
  }
  if {[um [$box yMax]] >= $core_top} {
    set y1 $die_height
  }
  if {[um [$box xMin]] <= $core_left} {
    dict lappend blocked left [list $y0 $y1]
  }
  if {[um [$box xMax]] >= $core_right} {
    dict lappend blocked right [list $y0 $y1]
  }
}

proc free_spans {edge from to} {
  set spans [list [list $from $to]]
  foreach cut [dict get $::blocked $edge] {
    lassign $cut c0 c1
    set pieces {}
    foreach span $spans {
      lassign $span s0 s1
      if {$c1 <= $s0 || $c0 >= $s1} {
        lappend pieces $span
        continue
      }
      if {$c0 > $s0} {
        lappend pieces [list $s0 $c0]
      }
      if {$c1 < $s1} {
        lappend pieces [list $c1 $s1]
      }
    }
    set spans $pieces
  }
  return $spans
}

proc place_edge {edge names from to layers} {
  set spans [free_spans $edge $from $to]
  set length 0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$length / [llength $names]}]
  foreach layer $layers {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set tracks($layer) [lmap c [expr {$edge eq "bottom" ? [$grid getGridX] : [$grid getGridY]}] {um $c}]
    set used($layer) {}
  }
  set index 0
  set lowest {}
  set highest {}
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {($index + 0.5) * $step}]
    foreach span $spans {
      lassign $span s0 s1
      if {$position <= $s1 - $s0} break
      set position [expr {$position - ($s1 - $s0)}]
    }
    set target [expr {$s0 + $position}]
    set best {}
    foreach track $tracks($layer) {
      if {$track < $s0 || $track > $s1 || $track in $used($layer)} continue
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best eq {}} {
      error "floorplan: no free $layer track for pin $name on the $edge edge"
    }
    lappend used($layer) $best
    if {$lowest eq {} || $best < $lowest} {
      set lowest $best
    }
    if {$highest eq {} || $best > $highest} {
      set highest $best
    }
    set width [um [[$::tech findLayer $layer] getWidth]]
    switch $edge {
      left {place_pin -pin_name $name -layer $layer -location [list 0 $best] -pin_size [list 0.24 $width]}
      right {place_pin -pin_name $name -layer $layer -location [list $::die_width $best] -pin_size [list 0.24 $width]}
      bottom {place_pin -pin_name $name -layer $layer -location [list $best 0] -pin_size [list $width 0.24]}
    }
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge between %.3f and %.3f um, in %.3f um free of %.3f to %.3f um, %.3f um apart" \
    [llength $names] $edge $lowest $highest $length $from $to $step]
}

set die_middle [expr {$die_height / 2}]
place_edge left [pins {cmd_valid cmd_ready cmd_last cmd_flush cmd_data* cpl_*}] $die_middle $die_height {M4 M6}
place_edge left [pins {dma_rd_req_* dma_rd_* dma_wr_req_* dma_wr_* dma_flush}] 0 $die_middle {M4 M6}
place_edge right [pins {tcp_tx_* tcp_flush tcp_rx_*}] 0 $die_height {M4 M6}
set scan_pins {scan_en scan_mode}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend scan_pins "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}
place_edge bottom [pins [concat {apb_*} {pclk presetn clk rst_n} $scan_pins]] 0 $die_width {M5}

foreach edge {west east south north} {
  set count($edge) 0
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $margin} {
    incr count(west)
  } elseif {$x > $die_width - $margin} {
    incr count(east)
  } elseif {$y < $margin} {
    incr count(south)
  } else {
    incr count(north)
  }
}
puts "floorplan: pins west $count(west), east $count(east), south $count(south), north $count(north)"

write_db $flow_dir/floorplan.odb
write_sdc $flow_dir/floorplan.sdc
