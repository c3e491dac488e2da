# Hand-off abstract of isoe against the M7 band obstructions and M7 metal of the database

set flow_dir $::env(FLOW_DIR)
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} else {
  set database $flow_dir/final.odb
}
set lef $::env(LEF)
read_db $database
puts "check_lef: reading $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set violations 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc violation {message} {
  puts "check_lef: FAIL $message"
  incr ::violations
}

proc pass {message} {
  puts "check_lef: pass $message"
}

proc finish {} {
  if {$::violations} {
    puts "check_lef: $::violations violations"
    exit 1
  }
  puts "check_lef: clean"
  exit 0
}

proc box_text {box} {
  format "(%.3f %.3f) to (%.3f %.3f)" {*}[lmap value $box {um $value}]
}

# Rectangles are lists {x0 y0 x1 y1} in database units. The pieces of a rectangle set that
# the cuts leave uncovered, as a list of rectangles.
proc subtract {pieces cuts} {
  foreach cut $cuts {
    lassign $cut c0 d0 c1 d1
    set remaining {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
        lappend remaining $piece
        continue
      }
      set left [expr {max($x0, $c0)}]
      set right [expr {min($x1, $c1)}]
      if {$x0 < $left} {
        lappend remaining [list $x0 $y0 $left $y1]
      }
      if {$right < $x1} {
        lappend remaining [list $right $y0 $x1 $y1]
      }
      if {$y0 < $d0} {
        lappend remaining [list $left $y0 $right $d0]
      }
      if {$d1 < $y1} {
        lappend remaining [list $left $d1 $right $y1]
      }
    }
    set pieces $remaining
  }
  return $pieces
}

proc area {pieces} {
  set total 0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $total
}

# Damage
# With DAMAGE=1 the abstract is written again from the database as the writer leaves it with
# -bloat_occupied_layers, one OBS rectangle over the whole block on M7, and that file is checked.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set lef $flow_dir/isoe_damaged.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "check_lef: damaged copy, $lef written with -bloat_occupied_layers alone"
}

# LEF
# Every line of the file must be understood, so a statement the parser does not know fails
# the check instead of being skipped.
puts "check_lef: reading $lef"
if {[catch {open $lef} stream]} {
  violation "cannot read $lef"
  finish
}
set lines [split [read $stream] \n]
close $stream

set section top
set macros 0
set size {}
set origin {0 0}
set obs {}
set pin_shapes 0
set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq {} || [string index $keyword 0] eq "#"} continue
  set understood 1
  switch -- $section {
    top {
      if {$keyword in {VERSION BUSBITCHARS DIVIDERCHAR} && [lindex $words end] eq ";"} {
      } elseif {$keyword eq "UNITS" && [llength $words] == 1} {
        set section units
      } elseif {$keyword eq "MACRO" && [llength $words] == 2} {
        incr macros
        set macro [lindex $words 1]
        set section macro
      } elseif {$line eq "END LIBRARY"} {
        set section end
      } else {
        set understood 0
      }
    }
    units {
      if {[regexp "^DATABASE MICRONS ($number) ;\$" [join $words]]} {
      } elseif {[join $words] eq "END UNITS"} {
        set section top
      } else {
        set understood 0
      }
    }
    macro {
      if {$keyword in {FOREIGN CLASS SYMMETRY SITE} && [lindex $words end] eq ";"} {
      } elseif {[regexp "^SIZE ($number) BY ($number) ;\$" [join $words] -> width height]} {
        set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
      } elseif {[regexp "^ORIGIN ($number) ($number) ;\$" [join $words] -> x y]} {
        set origin [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      } elseif {$keyword eq "PIN" && [llength $words] == 2} {
        set pin [lindex $words 1]
        set section pin
      } elseif {$keyword eq "OBS" && [llength $words] == 1} {
        set layer {}
        set section obs
      } elseif {[join $words] eq "END $macro"} {
        set section top
      } else {
        set understood 0
      }
    }
    pin {
      if {$keyword in {DIRECTION USE SHAPE} && [llength $words] == 3 && [lindex $words end] eq ";"} {
      } elseif {[string match ANTENNA* $keyword] && [lindex $words end] eq ";"} {
      } elseif {$keyword eq "PORT" && [llength $words] == 1} {
        set layer {}
        set section port
      } elseif {[join $words] eq "END $pin"} {
        set section macro
      } else {
        set understood 0
      }
    }
    port -
    obs {
      if {[regexp {^LAYER (\S+) ;$} [join $words] -> layer]} {
      } elseif {$layer ne {} && [regexp "^RECT ($number) ($number) ($number) ($number) ;\$" [join $words] -> x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        if {$section eq "obs" && $layer eq "M7"} {
          lappend obs $rect
        } elseif {$section eq "port" && $layer eq "M7"} {
          incr pin_shapes
        }
      } elseif {[join $words] eq "END"} {
        set section [expr {$section eq "port" ? "pin" : "macro"}]
      } else {
        set understood 0
      }
    }
    end {
      set understood 0
    }
  }
  if {!$understood} {
    violation "unparsed line $line_number of $lef: [string trim $line]"
  }
}
if {$section ne "end"} {
  violation "$lef ends inside a $section section, without END LIBRARY"
}
if {$macros != 1} {
  violation "$lef holds $macros macros, expected one"
}
if {$violations} {
  finish
}

# Outline
# The abstract must have the die's size. An ORIGIN moves every LEF shape by its offset.
set die [$block getDieArea]
if {$size ne [list [$die dx] [$die dy]]} {
  violation [format "LEF size %s against the die's %.3f x %.3f um" [lmap value $size {um $value}] \
    [um [$die dx]] [um [$die dy]]]
}
lassign $origin origin_x origin_y
set obs [lmap rect $obs {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 + $origin_x + [$die xMin]}] [expr {$y0 + $origin_y + [$die yMin]}] \
    [expr {$x1 + $origin_x + [$die xMin]}] [expr {$y1 + $origin_y + [$die yMin]}]
}]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[llength $obs] == 0} {
  violation "$lef has no M7 OBS"
  finish
}
pass [format "%d M7 OBS rectangles, %d M7 pin shapes in the LEF" [llength $obs] $pin_shapes]

# Bands
# Guanaco-ISOE integration notes, section Outline, pins and routing, give eight bands, and each
# must be free of OBS on M7.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] != 8} {
  violation "[llength $bands] M7 band obstructions in $database, expected 8"
  if {[llength $bands] == 0} {
    finish
  }
}
set index 0
foreach band $bands {
  set clear 1
  if {[llength [subtract [list $band] [list $outline]]]} {
    violation "band $index at [box_text $band] reaches outside the die"
    set clear 0
  }
  foreach rect $obs {
    set overlap [subtract [list $band] [subtract [list $band] [list $rect]]]
    if {[area $overlap]} {
      violation "M7 OBS [box_text $rect] covers [format %.1f [expr {[area $overlap] / double($dbu * $dbu)}]] um2 of band $index at [box_text $band]"
      set clear 0
    }
  }
  if {$clear} {
    pass "band $index at [box_text $band] is free on M7"
  }
  incr index
}

# Rest of M7
# Outside the bands the whole die must be obstructed on M7.
set open [subtract [subtract [list $outline] $bands] $obs]
if {[llength $open]} {
  violation [format "M7 OBS leaves %.1f um2 outside the bands open, first at %s" \
    [expr {[area $open] / double($dbu * $dbu)}] [box_text [lindex $open 0]]]
} else {
  pass "M7 OBS covers the die outside the bands"
}

# M7 metal
# Power straps and their vias, signal wires and their vias, macros with M7 geometry, taken
# whole, and pins. Pin shapes are left out of the OBS test.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m7} {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

set shapes {}
set counts {power 0 signal 0 macro 0 pin 0}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set found [via_boxes $via {*}[$sbox getViaXY]]
      } elseif {[$sbox getTechLayer] eq $m7} {
        set found [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      } else {
        continue
      }
      foreach box $found {
        lappend shapes [list "[$net getName] special wire" $box]
        dict incr counts power
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set found [via_boxes $via {*}[$shape getViaXY]]
      } elseif {[$shape getTechLayer] eq $m7} {
        set found [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      } else {
        continue
      }
      foreach box $found {
        lappend shapes [list "[$net getName] wire" $box]
        dict incr counts signal
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $m7} {
      set bbox [$inst getBBox]
      lappend shapes [list "macro [$inst getName]" [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]
      dict incr counts macro
      break
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        dict incr counts pin
      }
    }
  }
}

if {[dict get $counts power] == 0} {
  violation "no M7 power shapes in $database"
}
set uncovered 0
foreach item $shapes {
  lassign $item owner box
  if {[llength [subtract [list $box] $obs]]} {
    incr uncovered
    if {$uncovered <= 10} {
      violation "$owner at [box_text $box] on M7 is outside the M7 OBS"
    }
  }
}
if {$uncovered} {
  violation "$uncovered of [llength $shapes] M7 shapes outside the M7 OBS"
} else {
  pass [format "%d M7 shapes covered by the OBS: %d of power, %d of signal wires, %d macros, and %d pin shapes left out" \
    [llength $shapes] [dict get $counts power] [dict get $counts signal] [dict get $counts macro] [dict get $counts pin]]
}

finish
