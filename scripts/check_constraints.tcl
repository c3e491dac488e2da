# Flow constraints against the placed isoe database: every name matches and every endpoint is timed

set flow_dir $::env(FLOW_DIR)
if {[info exists ::env(DATABASE)]} {
  set design_input $::env(DATABASE)
} else {
  set design_input $flow_dir/place.odb
}
source [file join [file dirname [info script]] .. flow common.tcl]

# read the constraints, keeping every warning
sta::redirect_string_begin
read_sdc $project_dir/constraints/isoe_flow.sdc

# Damage
# With DAMAGE=1 one constraint names a missing port and one output loses its delay, in this
# session only, so that the check can be seen to fail.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set_false_path -from [get_ports cmd_no_such_port]
  unset_output_delay [get_ports cpl_valid]
}
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log

# check_setup lists each kind of problem with its objects
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log

set violations 0
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
    puts "check_constraints: FAIL constraint message: $line"
    incr violations
  }
}

# The two reset ports are timed by set_max_delay alone, by design, and are the only inputs
# allowed without an input delay.
set listing ""
foreach line [split $setup_log \n] {
  set text [string trim $line]
  if {$text eq "" || $text in {rst_n presetn}} {
    continue
  }
  if {[regexp {^There (is|are) \d+ input ports? missing set_input_delay} $text]} {
    set listing input
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $text]} {
    set listing input
    continue
  }
  puts "check_constraints: FAIL $text"
  incr violations
}

if {$violations} {
  puts "check_constraints: $violations violations"
  exit 1
}
puts "check_constraints: clean"
