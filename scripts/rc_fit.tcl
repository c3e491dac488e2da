# Per-layer RC of the routed isoe against its extraction, and the check of placement estimates

set flow_dir $::env(FLOW_DIR)
set damaged [expr {[info exists ::env(DAMAGE)] && $::env(DAMAGE)}]
set name [expr {$damaged ? "rc_fit_damaged" : "rc_fit"}]
set work_dir $flow_dir/$name
file mkdir $work_dir

set design_input $flow_dir/final.odb
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $::env(THREADS)
read_sdc $flow_dir/final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# arc_delays lists the min and the max delay of each corner in turn.
set slow_max [expr {2 * [lsearch [sta::scenes] slow] + 1}]

# Layers and cuts
# Each via is named by the cut layer above the lower of the two metals it joins.
set metals {}
set cuts {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend metals [$layer getName]
  set level([$layer getName]) [$layer getRoutingLevel]
  set upper [$layer getUpperLayer]
  if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
    set cut_above([$layer getName]) [$upper getName]
    lappend cuts [$upper getName]
  }
}

# Routed length and vias of every driven net
# The walk follows each path of the net's wire from point to point, so that segment
# extensions at the ends are not counted.
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set drivers {}
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      set driver [$iterm getName]
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        set driver [$bterm getName]
        break
      }
    }
  }
  if {$driver eq ""} continue
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} continue
  set kind [expr {[sta::is_clock $pin] ? "clock" : "signal"}]
  lappend drivers [$net getName] $pin $kind

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  array unset length
  array unset vias
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    set layer [[$path cget -layer] getName]
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$walker getNextShape $shape]} {
      set next [[$shape cget -layer] getName]
      set point [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      if {[[$shape cget -shape] isVia]} {
        set lower [expr {$level($layer) < $level($next) ? $layer : $next}]
        incr vias($cut_above($lower))
      } else {
        if {![info exists length($layer)]} {
          set length($layer) 0
        }
        incr length($layer) [expr {abs($next_x - $x) + abs($next_y - $y)}]
      }
      set layer $next
      set x $next_x
      set y $next_y
    }
  }
  set row [list [$net getName] $kind [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  foreach metal $metals {
    lappend row [format %.3f [expr {[info exists length($metal)] ? double($length($metal)) / $dbu : 0}]]
  }
  foreach cut $cuts {
    lappend row [expr {[info exists vias($cut)] ? $vias($cut) : 0}]
  }
  dict set routed [$net getName] $row
}
puts "rc_fit: [dict size $routed] routed nets of [expr {[llength $drivers] / 3}] driven nets"

# Wire delay of every driver-to-load arc at the slow corner, the worse of rise and fall
proc write_wire_delays {file_name} {
  sta::find_delays
  set stream [open $file_name w]
  puts $stream "net\tkind\tdriver\tload\tdelay_ps"
  set count 0
  foreach {net_name pin kind} $::drivers {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        set delay 0.0
        foreach arc [$edge timing_arcs] {
          set delay [expr {max($delay, [lindex [$edge arc_delays $arc] $::slow_max])}]
        }
        puts $stream [format "%s\t%s\t%s\t%s\t%.4f" $net_name $kind [get_full_name $pin] \
          [get_full_name [$edge to_pin]] [expr {$delay * 1e12}]]
        incr count
      }
      $edges finish
    }
  }
  close $stream
  puts "rc_fit: [file tail $file_name], $count arcs"
}

# Extracted delays
read_spef -corner slow $flow_dir/final_slow.spef
write_wire_delays $work_dir/extracted.tsv

# Estimated delays with the kit's figures
source $tech_dir/rc.tcl
estimate_parasitics -placement
write_wire_delays $work_dir/stock.tsv

# Steiner length of each net by direction
# The estimate is run once with 1 fF/um on horizontal wires only and once on vertical wires
# only, so that each net's wire capacitance reads as its length in um. From here on the trees
# are of minimum length, as in the fitted table.
set_routing_alpha 0
suppress_message EST 10
suppress_message EST 11
suppress_message EST 12
suppress_message EST 13
foreach direction {h v} {
  set other [expr {$direction eq "h" ? "v" : "h"}]
  foreach option {-signal -clock} {
    set_wire_rc $option -${direction}_resistance 1e-6 -${direction}_capacitance 1 \
      -${other}_resistance 1e-6 -${other}_capacitance 0
  }
  estimate_parasitics -placement
  foreach {net_name pin -} $drivers {
    set steiner($net_name,$direction) [expr {[sta::Net_wire_capacitance [$pin net] slow max] * 1e15}]
  }
}

# Basis estimates
# Each sets one direction's resistance and at most one direction's capacitance on signal wires,
# with the rest near zero, for the fit of resistance to the arc delays. Clock wires keep the
# kit figures.
source $tech_dir/rc.tcl
set basis_resistance 0.05
set basis_capacitance 0.18
set small 1e-7
foreach {run h_r v_r h_c v_c} [list \
    h $basis_resistance $small $small $small \
    hh $basis_resistance $small $basis_capacitance $small \
    hv $basis_resistance $small $small $basis_capacitance \
    v $small $basis_resistance $small $small \
    vh $small $basis_resistance $basis_capacitance $small \
    vv $small $basis_resistance $small $basis_capacitance] {
  set_wire_rc -signal -h_resistance $h_r -v_resistance $v_r -h_capacitance $h_c -v_capacitance $v_c
  estimate_parasitics -placement
  write_wire_delays $work_dir/basis_$run.tsv
}
unsuppress_message EST 10
unsuppress_message EST 11
unsuppress_message EST 12
unsuppress_message EST 13

set stream [open $work_dir/nets.tsv w]
puts $stream [join [concat net kind pins steiner_h steiner_v $metals $cuts] \t]
dict for {net_name row} $routed {
  lassign $row - kind pins
  puts $stream [join [list $net_name $kind $pins [format %.3f $steiner($net_name,h)] \
    [format %.3f $steiner($net_name,v)] {*}[lrange $row 3 end]] \t]
}
close $stream

# Fit
set options {}
if {$damaged} {
  lappend options --damage
}
set python [file join $project_dir scripts rc_fit.py]
set fit_status [catch {exec python3 $python fit --nets $work_dir/nets.tsv --spef $flow_dir/final_slow.spef \
  --extracted $work_dir/extracted.tsv --stock $tech_dir/rc.tcl --table $work_dir/rc_fit.tcl \
  --summary $work_dir/fit.txt --basis $work_dir --basis-resistance $basis_resistance \
  --basis-capacitance $basis_capacitance {*}$options 2>@ stderr} output]
puts $output
if {$fit_status} {
  puts "rc_fit: FAIL the fit did not finish"
  exit 1
}

# Estimated delays with the fitted figures
source $work_dir/rc_fit.tcl
estimate_parasitics -placement
write_wire_delays $work_dir/fitted.tsv

# Correlation
set report_status [catch {exec python3 $python report --extracted $work_dir/extracted.tsv \
  --stock $work_dir/stock.tsv --fitted $work_dir/fitted.tsv --fit $work_dir/fit.txt \
  --table $work_dir/rc_fit.tcl --out $flow_dir/$name.txt 2>@ stderr} output]
puts $output
if {$report_status} {
  exit 1
}
