# Hand-off timing view and abstract of isoe, one corner a session
# With both corners loaded, a fast view takes the slow clock-to-output, so each corner gets a
# session of its own and reads its own Liberty only.

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/build/tech/views.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
foreach file $liberty($corner) {
  read_liberty $file
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final_$corner.spef

# Constraints
# The view is written without the ports' driving cell, which write_timing_model would count
# into every arc of the clock port. The integrating level applies its own drivers.
set stream [open $project_dir/constraints/isoe_func.sdc]
set lines {}
foreach line [split [read $stream] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend lines $line
  }
}
close $stream
set stream [open $views_dir/isoe_views_$corner.sdc w]
puts $stream [join $lines \n]
close $stream

set ::clock_tree_built 1
read_sdc $views_dir/isoe_views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final_$corner.spef

write_timing_model -library_name isoe_$corner $views_dir/isoe_$corner.lib

# Estimate note
# The regfiles and the SRAM have a typical view only, so every arc through them is an estimate
# at this corner, and the view says so in its first lines.
set stream [open $views_dir/isoe_$corner.lib]
set text [read $stream]
close $stream
set stream [open $views_dir/isoe_$corner.lib w]
puts $stream "/* isoe at the $corner corner. Arcs through the fakeregfile and fakeram macros rest on their"
puts $stream "   typical-only views with a 10% derate, so they are estimates. */"
puts -nonewline $stream $text
close $stream
puts "views: isoe_$corner.lib written, marked as resting on typical-only macro views"

# Abstract
# Written once, in the slow session. With -bloat_occupied_layers the writer puts one OBS
# rectangle over the whole block on every layer that holds a shape, which on M7 would close the
# chip-bus bands. The M7 OBS is therefore replaced by the die outline less the band
# obstructions. The bands hold no block metal, so every M7 shape stays covered.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/isoe.lef

  # M7 outside the bands
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  set bands 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    incr bands
    set remaining {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
        lappend remaining $piece
        continue
      }
      set left [expr {max($x0, [$box xMin])}]
      set right [expr {min($x1, [$box xMax])}]
      if {$x0 < $left} {
        lappend remaining [list $x0 $y0 $left $y1]
      }
      if {$right < $x1} {
        lappend remaining [list $right $y0 $x1 $y1]
      }
      if {$y0 < [$box yMin]} {
        lappend remaining [list $left $y0 $right [$box yMin]]
      }
      if {[$box yMax] < $y1} {
        lappend remaining [list $left [$box yMax] $right $y1]
      }
    }
    set pieces $remaining
  }
  if {$bands == 0} {
    error "views: the database has no M7 band obstructions"
  }
  set pieces [lsort -integer -index 0 [lsort -integer -index 1 $pieces]]

  # M7 OBS rewrite
  # Only the rectangles under LAYER M7 in the OBS are replaced. Every other line stays as
  # written.
  set stream [open $views_dir/isoe.lef]
  set lines [split [read $stream] \n]
  close $stream
  set output {}
  set section {}
  set replaced 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$section in {obs obs_m7} && [lindex $words 0] eq "LAYER"} {
      set section [expr {[lindex $words 1] eq "M7" ? "obs_m7" : "obs"}]
    } elseif {$section ne {} && [lindex $words 0] eq "END"} {
      set section {}
    } elseif {[lindex $words 0] eq "OBS"} {
      set section obs
    }
    if {$section eq "obs_m7" && [lindex $words 0] eq "RECT"} {
      if {!$replaced} {
        foreach piece $pieces {
          lappend output "     RECT  [join [lmap value $piece {expr {double($value) / $dbu}}]] ;"
        }
      }
      incr replaced
      continue
    }
    if {$section eq "obs_m7" && [lindex $words 0] ni {LAYER RECT}} {
      error "views: unexpected line under the M7 OBS of isoe.lef: $line"
    }
    lappend output $line
  }
  if {!$replaced} {
    error "views: isoe.lef has no M7 OBS rectangle to replace"
  }
  set stream [open $views_dir/isoe.lef w]
  puts -nonewline $stream [join $output \n]
  close $stream
  puts [format "views: isoe.lef written, M7 OBS in %d rectangles around %d bands" [llength $pieces] $bands]
}
