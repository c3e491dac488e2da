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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/isoe.lef
  puts "views: isoe.lef written"
}
