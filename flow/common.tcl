# Kit views, corners, design and estimation RC for an openroad session of the isoe flow
# A stage sets design_input to a database or to the synthesized netlist, then sources this file.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set tech_dir $project_dir/build/tech
if {![file readable $tech_dir/views.tcl]} {
  error "common.tcl: $tech_dir/views.tcl is missing, run make tech first"
}
source $tech_dir/views.tcl

proc read_list {name} {
  set stream [open $::tech_dir/$name]
  set items [split [string trim [read $stream]] \n]
  close $stream
  return $items
}

# Corners
# Setup is timed at SS and hold at FF. The macros' typical view stands in at both, and STA
# reports its second reading as a duplicate library (STA-1140), which is expected here.
suppress_message STA 1212
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}
unsuppress_message STA 1140

# Design
# A database brings its own physical views, and the netlist needs the kit's and the macros'.
if {![info exists design_input] || ![file readable $design_input]} {
  error "common.tcl: set design_input to a readable .odb or .v first"
}
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  read_verilog $design_input
  link_design isoe
}

# Cell lists
set dont_use_cells [read_list dont_use.txt]
set clock_buffers [read_list clock_buffers.txt]
set clock_inverters [read_list clock_inverters.txt]
set hold_cells [read_list hold_cells.txt]
set tie_cells [read_list tie_cells.txt]
set filler_cells [read_list filler_cells.txt]
set tap_cell [read_list tap_cell.txt]

# Flavours that the session doesn't load need no bar.
foreach pattern $dont_use_cells {
  if {[llength [get_lib_cells -quiet */$pattern]]} {
    set_dont_use $pattern
  }
}

# Estimation RC
source $tech_dir/rc.tcl

# Slack of every endpoint at the slow corner, the worst over its path groups, for the stage
# margins.
proc write_endpoint_slack {file_name} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set slack {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin value]} {
      if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
        dict set slack $pin $value
      }
    }
  }
  set stream [open $file_name w]
  puts $stream "endpoint\tslack_ps"
  dict for {pin value} $slack {
    puts $stream "$pin\t$value"
  }
  close $stream
  puts "[file rootname [file tail $file_name]]: [dict size $slack] endpoints"
}
