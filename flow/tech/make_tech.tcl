# ASAP7 technology set-up for the isoe flow, written from the installed platform at build time.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_config [file normalize $::env(DESIGN_CONFIG)]
set tech_dir [file normalize $::env(TECH_DIR)]
file mkdir $tech_dir

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

proc write_list {name items} {
  global tech_dir
  set file [open $tech_dir/$name w]
  puts $file [join $items \n]
  close $file
  puts "make_tech: $name, [llength $items] lines"
}

# Platform variables as ORFS sees them
# The design configuration is read first and the platform second, in the order of the ORFS Makefile.
# Variables of a calling make are dropped, so that only the two files decide.
set names {
  VT_LIST PRIMARY_VT_TAG OTHER_VT DONT_USE_CELLS FILL_CELLS TAP_CELL_NAME
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS
  WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES SET_RC_TCL PLATFORM_TCL
}
set rules "include $design_config\ninclude $platform_dir/config.mk\nvalues:\n"
foreach name $names {
  append rules "\t@echo '$name \$(strip \$($name))'\n"
}
foreach variable {MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL} {
  unset -nocomplain ::env($variable)
}
if {[catch {exec make -s -f - values PLATFORM_DIR=$platform_dir DESIGN_CONFIG=$design_config << $rules} output]} {
  fail "reading the platform configuration: $output"
}
foreach line [split $output \n] {
  set platform([lindex $line 0]) [lrange $line 1 end]
}
foreach name $names {
  if {![info exists platform($name)]} {
    fail "the platform configuration gives no $name"
  }
}

# Every view must exist
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES SET_RC_TCL} {
  foreach file $platform($name) {
    if {![file readable $file]} {
      fail "$name names $file, which is missing"
    }
  }
}

# Kit cells
# Every standard-cell Liberty at the slow corner, all flavours, so that each do-not-use pattern
# can be checked against the kit.
source $platform(PLATFORM_TCL)
foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]] {
  read_liberty $file
}
set kit_cells [lsort -unique [lmap cell [get_lib_cells *] {$cell name}]]
set primary_tag $platform(PRIMARY_VT_TAG)
set flavours [lsort -unique [lmap cell $kit_cells {lindex [split $cell _] end}]]
set used_flavours {}
foreach vt $platform(VT_LIST) {
  lappend used_flavours [string range $vt 0 end-2]
}
foreach flavour $used_flavours {
  if {$flavour ni $flavours} {
    fail "the VT list names $flavour, which the kit lacks"
  }
}

# Do-not-use list
# The platform's list stands as it is. We add:
#   flops without a scan twin, because every flop except a synchronizer stage is swapped for
#   a scan flop after synthesis (DFFHQx4 and DFFLQx4 have Q only, SDFH and SDFL have QN);
#   every flavour outside the VT list (RVT and the SRAM flavour), so LVT is used first and SLVT
#   only where the VT list allows it.
# DFFASRHQNx1 stays allowed since the reset synchronizers need an asynchronous reset.
set dont_use $platform(DONT_USE_CELLS)
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
foreach flavour $flavours {
  if {$flavour ni $used_flavours} {
    lappend dont_use *_ASAP7_75t_$flavour
  }
}
set barred {}
foreach pattern $dont_use {
  set matched [lsearch -all -inline -glob $kit_cells $pattern]
  if {![llength $matched]} {
    fail "do-not-use pattern $pattern matches no kit cell"
  }
  lappend barred {*}$matched
}
set barred [lsort -unique $barred]
write_list dont_use.txt $dont_use
puts "make_tech: the do-not-use patterns bar [llength $barred] of [llength $kit_cells] kit cells"

proc allowed {cell} {
  global barred
  expr {$cell ni $barred}
}

proc drive {cell} {
  regexp {x(\d+)} $cell -> strength
  return $strength
}

proc by_drive {a b} {
  expr {[drive $a] - [drive $b]}
}

# Buffers and inverters of the primary flavour
set buffers {}
set clock_inverters {}
foreach cell [get_lib_cells *] {
  set name [$cell name]
  if {![string match *_ASAP7_75t_$primary_tag $name] || ![allowed $name]} continue
  if {[$cell is_buffer]} {
    lappend buffers $name
  } elseif {[$cell is_inverter] && [string match CKINV* $name]} {
    lappend clock_inverters $name
  }
}
set buffers [lsort -unique $buffers]

# Clock tree cells
# Buffers of drive 4 and up, and the clock inverters.
set clock_buffers [lmap cell $buffers {if {[drive $cell] >= 4} {set cell} else continue}]
set clock_buffers [lsort -command by_drive $clock_buffers]
if {![llength $clock_buffers] || ![llength $clock_inverters]} {
  fail "no clock buffer or clock inverter in flavour $primary_tag"
}
write_list clock_buffers.txt $clock_buffers
write_list clock_inverters.txt [lsort -unique $clock_inverters]

# Hold-fix cells
# The kit's delay cells (HB*xp67) are barred by the platform's *xp* pattern, and we keep them
# barred, so hold is fixed with the weakest buffers of the primary flavour.
set hold_cells [lmap cell $buffers {if {[drive $cell] < 4} {set cell} else continue}]
if {![llength $hold_cells]} {
  fail "no hold-fix buffer in flavour $primary_tag"
}
write_list hold_cells.txt $hold_cells

# Tie cells, as CELL/PIN
set tie_cells {}
foreach name {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  lassign $platform($name) cell pin
  if {![llength [get_lib_pins -quiet */$cell/$pin]] || ![allowed $cell]} {
    fail "tie cell $cell/$pin is missing or barred"
  }
  lappend tie_cells $cell/$pin
}
write_list tie_cells.txt $tie_cells

# Physical cells: filler, decap and tap
# These have no timing, so they are checked against the cell LEFs.
set lef_macros {}
foreach file [concat $platform(SC_LEF) $platform(ADDITIONAL_LEFS)] {
  set stream [open $file]
  foreach {- macro} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read $stream]] {
    lappend lef_macros $macro
  }
  close $stream
}
foreach cell [concat $platform(FILL_CELLS) $platform(TAP_CELL_NAME)] {
  if {$cell ni $lef_macros} {
    fail "physical cell $cell is in no cell LEF"
  }
}
write_list filler_cells.txt $platform(FILL_CELLS)
write_list tap_cell.txt $platform(TAP_CELL_NAME)

# Layer RC for estimation
# Signal layers, vias and signal wires are the platform's figures. Clock wires are estimated on
# M5 (19 ohm/um) in place of the platform's clock figure (51 ohm/um), since the tree is routed on
# M5 and above. M8 and M9 get the extraction rules' resistance, because the platform gives
# them none and power-grid analysis stops without it.
set stream [open $platform(SET_RC_TCL)]
set platform_rc [read $stream]
close $stream
set layer_lines [regexp -all -inline -line {^\s*set_layer_rc\s.*$} $platform_rc]
set signal_line [regexp -inline -line {^\s*set_wire_rc\s+-signal\s.*$} $platform_rc]
if {![regexp -line {^\s*set_layer_rc\s+-layer\s+M5\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
        $platform_rc -> m5_resistance m5_capacitance] || ![llength $signal_line]} {
  fail "$platform(SET_RC_TCL) gives no M5 layer or signal wire figures"
}
set file [open $tech_dir/rc.tcl w]
puts $file "# Estimation RC for isoe, written by flow/tech/make_tech.tcl from $platform(SET_RC_TCL)"
puts $file "# Source it after the design is linked. Units follow the Liberty (kohm/um, fF/um)."
puts $file ""
puts $file "# signal layers and vias"
foreach line $layer_lines {
  puts $file [string trim $line]
}
puts $file ""
puts $file "# supply layers"
puts $file "set_layer_rc -layer M8 -resistance 8.4e-03"
puts $file "set_layer_rc -layer M9 -resistance 8.9e-03"
puts $file ""
puts $file "# wires"
puts $file [string trim [lindex $signal_line 0]]
puts $file "set_wire_rc -clock -resistance $m5_resistance -capacitance $m5_capacitance"
close $file
puts "make_tech: rc.tcl, [llength $layer_lines] platform layers and vias, clock wires at M5"

# Views for an openroad session
set macro_lefs $platform(ADDITIONAL_LEFS)
set cell_lefs [list $platform(SC_LEF)]
foreach lef $macro_lefs {
  if {[string match */asap7sc7p5t_* $lef]} {
    lappend cell_lefs $lef
  }
}
set macro_lefs [lmap lef $macro_lefs {if {$lef in $cell_lefs} continue else {set lef}}]
set file [open $tech_dir/views.tcl w]
puts $file "# Kit and macro views for isoe, written by flow/tech/make_tech.tcl"
puts $file "set tech_lef [list $platform(TECH_LEF)]"
puts $file "set cell_lefs [list $cell_lefs]"
puts $file "set macro_lefs [list $macro_lefs]"
puts $file "set liberty(slow) [list [concat $platform(WC_NLDM_LIB_FILES) $platform(ADDITIONAL_LIBS)]]"
puts $file "set liberty(typical) [list [concat $platform(TC_NLDM_LIB_FILES) $platform(ADDITIONAL_LIBS)]]"
puts $file "set liberty(fast) [list [concat $platform(BC_NLDM_LIB_FILES) $platform(ADDITIONAL_LIBS)]]"
puts $file "set typical_only_macros [list [lmap lib $platform(ADDITIONAL_LIBS) {file rootname [file tail $lib]}]]"
close $file
puts "make_tech: views.tcl"
