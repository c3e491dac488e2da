# Clock-gate latency model for timing with ideal clocks
# With ideal clocks a clock gate's clock pin arrives with the registers, but on the built tree it
# arrives earlier by the gate's delay and the gated subtree below it, because the tree balances
# every gated group's registers against the ungated ones, 89 to 179 ps on run 23's tree. The
# enable path into the gate loses that delay at the tree, and placement saw none of it: the
# clock-gate enables of run 20 lost up to 288 ps from placement to sign-off. Placement therefore gives each gate's clock pin a latency of minus the
# insertion delay that the model predicts from the count of registers below the gate, and its
# gated clock output a latency of zero, so that the registers below it stay with the others.
# The model's figures are in flow/gate_latency_fit.tcl, which make gate-latency writes. That file
# also holds the port model's figures, which the flow's constraints add to the core port budgets.

source [file join [file dirname [info script]] gate_latency_fit.tcl]

# Register and macro clock pins below a gated clock net, through buffers and inverters, down to
# the next gate
proc gated_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} continue
      if {![$inst isBlock] && ([string match BUF* $master] || [string match INV* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc gate_register_count {net} {
  llength [gated_loads $net]
}

# Sets the model's latencies and returns the gates' clock pins and GCLK pins that carry one
proc set_gate_latency {label} {
  lassign $::gate_latency_fit offset slope
  set pins {}
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set count [gate_register_count [[$inst findITerm GCLK] getNet]]
    if {!$count} continue
    set delay [expr {max(0.0, $offset + $slope * log($count) / log(2))}]
    set clock_pin [sta::find_pin [[$inst findITerm CLK] getName]]
    set gated_pin [sta::find_pin [[$inst findITerm GCLK] getName]]
    if {$clock_pin eq "NULL" || $gated_pin eq "NULL"} {
      error "gate_latency: pins of [$inst getName] not found in timing"
    }
    set_clock_latency [expr {-$delay}] $clock_pin
    set_clock_latency 0 $gated_pin
    lappend pins $clock_pin $gated_pin
    lappend delays $delay
  }
  if {![llength $delays]} {
    error "gate_latency: no clock gate with registers found"
  }
  puts [format "%s clock-gate latency model on %d gates, %.1f to %.1f ps before their registers" \
    $label [llength $delays] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  return $pins
}

proc unset_gate_latency {pins} {
  foreach pin $pins {
    unset_clock_latency $pin
  }
}
