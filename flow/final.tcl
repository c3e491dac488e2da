# Extraction, final timing and hand-off views of isoe

set flow_dir $::env(FLOW_DIR)

# Picture
# As for placement, save_image needs a GUI session, so the stage reruns this file offscreen
# with FINAL_PICTURE set. It shows the cells, the macros and the signal routing, without the
# supply wires and the M8 and M9 mesh that would cover them.
if {[info exists ::env(FINAL_PICTURE)]} {
  read_db $flow_dir/final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  foreach layer {M8 V8 M9 V7} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution [expr {([lindex $area 3] - [lindex $area 1]) / 400.0}] \
    $::env(FINAL_PICTURE)
  exit
}

set design_input $flow_dir/eco.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set platform_dir [file dirname [file dirname $tech_lef]]
global_connect

# Views before extraction
# extract_parasitics drops the router's patches from the database, so the database, DEF and
# netlist are written first. The netlist leaves out taps, fill and decaps.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical [concat $filler_cells $tap_cell]
write_verilog -remove_cells $physical $flow_dir/final.v

# GDS
# KLayout reads the DEF with a run-time copy of the platform's layer file. Its LEF paths
# count from the DEF's folder: with any other base the GDS loses its vias, with only a
# warning. The regfiles and the SRAM have no GDS, so their cells stay empty.
set stream [open $platform_dir/KLayout/asap7.lyt]
set layers [read $stream]
close $stream
set base [file normalize $flow_dir]
set lef_entries {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  set relative [string repeat ../ [llength [file split [string range $base 1 end]]]]
  append lef_entries "<lef-files>$relative[string range [file normalize $lef] 1 end]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $layers $lef_entries layers
set stream [open $flow_dir/final.lyt w]
puts -nonewline $stream $layers
close $stream

set cell_gds {}
foreach lef $cell_lefs {
  if {![regexp {asap7sc7p5t_28_(\w+?)_1x_(\d+)a?\.lef$} [file tail $lef] -> flavour date]} {
    error "final: no GDS name for $lef"
  }
  set gds [glob -nocomplain $platform_dir/gds/asap7sc7p5t_28_${flavour}_*.gds]
  if {[llength $gds] != 1} {
    error "final: expected one GDS for flavour $flavour, found [llength $gds]"
  }
  lappend cell_gds {*}$gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=isoe -rd in_def=$flow_dir/final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$flow_dir/final.gds -rd tech_file=$flow_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: GDS written with [llength $cell_gds] cell libraries, macros empty"

# Extraction
# ASAP7's rules hold a single model, which serves the slow and the fast corner alike. One
# extraction therefore gives both SPEFs.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $flow_dir/final_$corner.spef
}

# Timing
# Each corner reads its own SPEF. The constraints set port loads after it, and a load set
# after the SPEF is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/final_$corner.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $project_dir/constraints/isoe_func.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Clocks
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clocks $name -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    puts -nonewline $text
    regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text -> earliest latest
    puts [format "final: %-4s at %-4s latency %5.1f to %5.1f ps, skew %5.1f ps, register mean %5.1f ps" \
      $name $corner $earliest $latest [expr {$latest - $earliest}] [mean_clock_arrival $name $corner]]
  }
}

# Slack
foreach corner {slow fast} {
  puts [format "final: %-4s setup WNS %7.1f ps, TNS %10.1f ps, hold WNS %6.1f ps, TNS %8.1f ps" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/final_hold_paths.rpt

# Endpoint slack for the stage margins
write_endpoint_slack $flow_dir/final_slack.tsv

report_design_area
write_sdc $flow_dir/final.sdc
