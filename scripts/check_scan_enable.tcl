# Shift-mode timing of scan_en at every scan flop and clock gate of an isoe database

set flow_dir $::env(FLOW_DIR)
if {[info exists ::env(DATABASE)]} {
  set design_input $::env(DATABASE)
} else {
  set design_input $flow_dir/place.odb
}
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $::env(THREADS)

# A routed database is timed on its extracted parasitics at both corners with the built tree, any
# other on the placement estimate with ideal clocks. The parasitics and the built tree come before
# the constraints, because the port budgets count from the mean clock arrival measured as the SDC
# is read, and without the tree the input would launch a whole clock latency early for hold.
set routed [expr {[file tail $design_input] eq "final.odb"}]
if {$routed} {
  foreach corner {slow fast} {
    set spef [file rootname $design_input]_$corner.spef
    if {![file readable $spef]} {
      puts "check_scan_enable: FAIL $spef is missing"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
}
read_sdc $project_dir/constraints/isoe_shift.sdc

# Damage
# With DAMAGE=1 scan_en is held at 1 again, in this session only, so that the check can be seen
# to fail.
# With DAMAGE=hold the hold exception between the clocks starts at clk again, which drops the hold
# check of scan_en at the pclk chain.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "hold"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  puts "check_scan_enable: damaged copy, hold false path from clk to pclk"
} elseif {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set_case_analysis 1 [get_ports scan_en]
  puts "check_scan_enable: damaged copy, scan_en held at 1"
}

if {!$routed} {
  estimate_parasitics -placement
}

# SE pins
# Every scan flop (SDF*) and every clock gate (ICG*) has an SE pin, the scan enable and the test
# enable, and scan_en drives all of them.
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    incr expected
  }
}
set cells [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*" *]
set pins [get_pins -of_objects $cells -filter "name == SE"]

# Each SE pin must have a setup and a hold check from scan_en. Slack and arrival are in ps, and a
# pin without a check reads INF or a huge value.
set untimed 0
set unheld 0
set worst_slack 1e9
set worst_hold 1e9
set latest 0.0
foreach pin $pins {
  set hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || abs($hold) > 1e9} {
    incr unheld
    if {$unheld <= 10} {
      puts "check_scan_enable: FAIL [get_full_name $pin] has no hold check in shift mode (slack $hold)"
    }
  } else {
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    incr untimed
    if {$untimed <= 10} {
      puts "check_scan_enable: FAIL [get_full_name $pin] is not timed in shift mode (slack $slack)"
    }
    continue
  }
  set worst_slack [expr {min($worst_slack, $slack)}]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
}

set found [llength $pins]
if {$expected == 0 || $found != $expected || $untimed || $unheld} {
  puts "check_scan_enable: FAIL $found SE pins of $expected instances, $untimed not timed and $unheld without a hold check in shift mode"
  exit 1
}
puts [format "check_scan_enable: %d SE pins, all timed in shift mode, worst slack %.1f ps, worst hold slack %.1f ps, latest arrival %.1f ps after the 4000 ps launch" \
  $found $worst_slack $worst_hold [expr {$latest - 4000.0}]]
