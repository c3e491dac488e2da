# Threshold-voltage swaps in place, sourced by eco.tcl with extracted parasitics loaded
# An L cell and its SL twin share footprint, pins and metal in the kit's LEF and differ only in
# the implant layer, so a swap leaves every wire valid and the SPEF still describes the nets.

set swap_setup_target 5.0
set swap_hold_target 2.0
set swap_setup_guard 20.0
set swap_hold_guard 5.0

# The cell lists bar some twins, such as the scan flops that only scan insertion places.
proc twin_master {master from to} {
  if {![string match *_ASAP7_75t_$from $master]} {
    return NULL
  }
  set twin [regsub "_$from\$" $master "_$to"]
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $twin]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $twin]
}

# Output pins of the cells on a path, launching register left out. Everything is read out of
# the path ends before any other query, which frees them.
proc path_cells {path_ends} {
  set paths {}
  foreach path_end $path_ends {
    set cells {}
    set first 1
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::pin_direction $pin] ne "output"} continue
      if {$first} {
        set first 0
        continue
      }
      lappend cells [get_full_name $pin]
    }
    lappend paths $cells
  }
  return $paths
}

proc swap_cell {pin_name from to guard_property guard} {
  set pin [get_pins $pin_name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set twin [twin_master [[$inst getMaster] getName] $from $to]
  if {$twin eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set slack [get_property $pin $guard_property]
  if {$slack ne "" && $slack < $guard} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# Setup: cells on failing paths go from L to SL while hold keeps its guard.
set setup_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set paths [path_cells [find_timing_paths -path_delay max -corner slow -slack_max $swap_setup_target \
    -group_path_count 200 -endpoint_path_count 1]]
  set swapped 0
  foreach cells $paths {
    foreach pin_name $cells {
      incr swapped [swap_cell $pin_name L SL slack_min $swap_hold_guard]
    }
  }
  incr setup_swaps $swapped
  if {$swapped == 0} break
}

# Hold: cells on failing paths go from SL to L while setup keeps its guard.
set hold_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set paths {}
  foreach corner {slow fast} {
    lappend paths {*}[path_cells [find_timing_paths -path_delay min -corner $corner \
      -slack_max $swap_hold_target -group_path_count 200 -endpoint_path_count 1]]
  }
  set swapped 0
  foreach cells $paths {
    foreach pin_name $cells {
      incr swapped [swap_cell $pin_name SL L slack_max $swap_setup_guard]
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} break
}

# Hold: capture clock
# An LVT path can't be slowed in place, so the clock buffer above its capture register goes to SL
# and clocks it a few ps earlier. Every sink under that buffer then captures and launches earlier,
# so each keeps the setup guard on its inputs and the hold guard on its outputs. When a buffer is
# already SL or fails a guard, the one above it is tried, three levels up at most.
proc clock_driver {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_sinks {driver} {
  set ::clock_nets [dict create]
  set sinks {}
  set pending [list $driver]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      dict set ::clock_nets [[$output getNet] getName] 1
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[string match ICG* $master] || [string match BUF* $master] || [string match CKINV* $master]} {
          lappend pending $load_inst
        } else {
          lappend sinks $load_inst
        }
      }
    }
  }
  return $sinks
}

proc clock_swap_allowed {driver} {
  foreach sink [clock_sinks $driver] {
    foreach iterm [$sink getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $::clock_nets [$net getName]]} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} {
        error "eco: no timing pin for [$iterm getName]"
      }
      if {[$iterm isOutputSignal]} {
        set slack [get_property $pin slack_min]
        set guard $::swap_hold_guard
      } elseif {[$iterm isInputSignal]} {
        set slack [get_property $pin slack_max]
        set guard $::swap_setup_guard
      } else {
        continue
      }
      if {$slack ne "" && $slack < $guard} {
        return 0
      }
    }
  }
  return 1
}

set clock_swaps 0
set clock_tried [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set captures {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $swap_hold_target \
      -group_path_count 200 -endpoint_path_count 1] {
      lappend captures [sta::sta_to_db_pin [get_property $path_end endpoint]]
    }
  }
  set swapped 0
  foreach iterm $captures {
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : ""}]
    if {$clock_pin eq ""} continue
    set driver [clock_driver $inst $clock_pin]
    for {set level 0} {$level < 3 && $driver ne "NULL"} {incr level} {
      set name [$driver getName]
      set twin [twin_master [[$driver getMaster] getName] L SL]
      if {$twin ne "NULL" && ![$driver isDoNotTouch] && ![dict exists $clock_tried $name]} {
        dict set clock_tried $name 1
        if {[clock_swap_allowed $driver]} {
          puts "eco: clock buffer $name goes to [$twin getName] for hold at [$iterm getName]"
          $driver swapMaster $twin
          incr swapped
          break
        }
      }
      set driver [clock_driver $driver [clock_input $driver]]
    }
  }
  incr clock_swaps $swapped
  if {$swapped == 0} break
}

# Clock skew
# The tree balances the gated groups with placement parasitics, and routing moves their means by
# up to 10 ps, so the clk registers can end more than 60 ps apart (65.4 ps in run 24). The clock
# buffer that drives each register more than the skew limit after the earliest one goes to SL,
# under the guards of the hold swaps above, and clocks its registers a few ps earlier. The
# parasitics are read again after each round, so that the arrivals are fresh.
set skew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [clk_register_arrivals]
  set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 1}]]
  set swapped 0
  foreach item $arrivals {
    lassign $item inst arrival
    if {$arrival <= $earliest + $skew_limit} continue
    set driver [clock_driver $inst CLK]
    if {$driver eq "NULL"} continue
    set name [$driver getName]
    if {[dict exists $clock_tried $name]} continue
    dict set clock_tried $name 1
    set twin [twin_master [[$driver getMaster] getName] L SL]
    if {$twin eq "NULL" || [$driver isDoNotTouch] || ![clock_swap_allowed $driver]} continue
    puts [format "eco: clock buffer %s goes to %s for skew, %.1f ps after the earliest register" \
      $name [$twin getName] [expr {$arrival - $earliest}]]
    $driver swapMaster $twin
    incr swapped
  }
  incr skew_swaps $swapped
  if {$swapped == 0} break
  read_parasitics
}

# Slew: an L driver of a net with a pin over its limit goes to SL.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $slew_report \n] {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] < 4 || ![string is double -strict [lindex $words 1]]} continue
  set pins [get_pins -quiet [lindex $words 0]]
  if {![llength $pins]} continue
  set net [[sta::sta_to_db_pin $pins] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set twin [twin_master [[$driver getMaster] getName] L SL]
    if {$twin ne "NULL"} {
      $driver swapMaster $twin
      incr slew_swaps
    }
  }
}
puts "eco: threshold-voltage swaps in place, $setup_swaps for setup, $hold_swaps for hold, $clock_swaps clock buffers for hold, $skew_swaps for skew, $slew_swaps for slew"
