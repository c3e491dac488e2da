# isoe power grid

set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/scan_swap.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
read_sdc $project_dir/constraints/isoe_flow.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps between the reserved bands
# The floorplan leaves M7 obstructions for chip buses, evenly spaced at one band period. One
# VDD and VSS pair is centred in every gap between two bands and in the half gap between each
# outer band and the core edge, so the straps never enter a band, and the M8 and M9 mesh above
# lands its vias on these pairs only. Without the two edge pairs the cells and macros within
# 20 um of the west and east edges were fed only sideways through M6 (run 09 dropped 8.8% at the
# macro-row corners).
set core [$block getCoreArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: the floorplan has [llength $bands] M7 bands, expected several"
}
set band_period [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set strap_width 0.544
set strap_spacing 0.544
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_width [expr {$core_right - $core_left}]
set first_gap [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2}]
set strap_offset [expr {$first_gap - $pair_width / 2 - $core_left}]
set west_offset [expr {([lindex $bands 0 0] + $core_left) / 2 - $pair_width / 2 - $core_left}]
set east_offset [expr {([lindex $bands end 1] + $core_right) / 2 - $pair_width / 2 - $core_left}]
foreach band [lrange $bands 1 end] previous [lrange $bands 0 end-1] {
  set gap [expr {[lindex $band 0] - [lindex $previous 1]}]
  if {$gap < $pair_width + 2 * $strap_spacing} {
    error "pdn: the gap of $gap um between M7 bands is too narrow for a strap pair"
  }
}
foreach {edge gap} [list west [expr {[lindex $bands 0 0] - $core_left}] east [expr {$core_right - [lindex $bands end 1]}]] {
  if {$gap < $pair_width + 2 * $strap_spacing} {
    error "pdn: the $edge edge gap of $gap um is too narrow for a strap pair"
  }
}
puts [format "pdn: %d M7 bands, period %.3f um, strap pairs from %.3f um, edge pairs at %.3f and %.3f um" \
  [llength $bands] $band_period [expr {$core_left + $strap_offset}] \
  [expr {$core_left + $west_offset}] [expr {$core_left + $east_offset}]]

# Core grid
# M1 and M2 rails follow the rows, M5 and M6 carry the supply across the rows, and the M8
# and M9 mesh feeds them through the M7 pairs. The M9 straps are the block's pins, one pair
# over each M7 pair. M8 carries only power, so its pairs repeat every half band period, and an
# M7 pair then never runs more than about 5 um to reach M8. M6 pairs repeat every 2.7 um to
# spread each macro's current into its row (M6 was 8% used by signals in run 07). M8 and M9
# straps stay below 1.805 um, the width from which their vias need two cuts.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
foreach offset [list $strap_offset $west_offset $east_offset] pitch [list $band_period $core_width $core_width] {
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$band_period / 2}] \
  -offset 2.0
foreach offset [list $strap_offset $west_offset $east_offset] pitch [list $band_period $core_width $core_width] {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pitch \
    -offset [expr {$offset + $pair_width / 2 - 1.6}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 arrays at the default 34 nm spacing break the deck's 45 nm rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins are M4 bars across their whole width. M5 straps over each macro
# cross every bar and meet the core grid's M6 straps above. A regfile draws 12.6 mA at sign-off
# (the specification's 3 mW on top of its Liberty clock power), so these straps are 0.312 um
# wide, against 0.12 in the core grid.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Checks
# check_power_grid stops the stage on a supply shape that doesn't reach the pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/pdn_$net.rpt
}
puts "pdn: check_power_grid clean on VDD and VSS"

set m7_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      incr m7_straps
      foreach band $bands {
        if {[um [$wire xMin]] < [lindex $band 1] && [um [$wire xMax]] > [lindex $band 0]} {
          error "pdn: an M7 $net strap at x [um [$wire xMin]] enters the band $band"
        }
      }
    }
  }
}
puts "pdn: $m7_straps M7 strap pieces, none in a reserved band"

write_db $flow_dir/pdn.odb
write_sdc $flow_dir/pdn.sdc
