# Scan flops for every isoe flop except the synchronizer stages

set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/floorplan.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
read_sdc $project_dir/constraints/isoe_flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer instances
# The flat database has lost the module names, so they are read from the synthesized netlist,
# whose hierarchy is kept. Every instance of isoe_sync or isoe_reset_sync, at any depth, gives
# a path prefix, with brackets escaped as in the database.
set stream [open $::env(NETLIST)]
set children {}
set module {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
    set module [string trimleft $module \\]
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> type name]} {
    dict lappend children $module [list [string trimleft $type \\] [string trimleft $name \\]]
  }
}
close $stream

proc find_synchronizers {module path} {
  set found {}
  if {![dict exists $::children $module]} {
    return $found
  }
  foreach child [dict get $::children $module] {
    lassign $child type name
    if {![dict exists $::children $type]} continue
    set full [expr {$path eq {} ? $name : "$path/$name"}]
    if {[regexp {^isoe_(reset_)?sync(\$|$)} $type]} {
      lappend found [string map {[ \\[ ] \\]} $full]
    } else {
      lappend found {*}[find_synchronizers $type $full]
    }
  }
  return $found
}

set synchronizers [find_synchronizers isoe {}]
if {![llength $synchronizers]} {
  error "scan_swap: the netlist has no isoe_sync or isoe_reset_sync instance"
}

proc synchronizer_stage {inst} {
  foreach prefix $::synchronizers {
    if {[string first "$prefix/" [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

# Scan twins
# DFFHQN and DFFLQN have scan twins of the same drive and flavour, SDFH and SDFL, which add
# SE and SI and keep QN. The reset synchronizers use DFFASRHQN, which has none.
proc scan_master {master} {
  if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge rest]} {
    return [$::db findMaster SDF$edge$rest]
  }
  return {}
}

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF} [$master getName]]} continue
  set twin [scan_master $master]
  if {[synchronizer_stage $inst]} {
    lappend kept [$inst getName]
    continue
  }
  if {$twin eq {}} {
    error "scan_swap: [$inst getName] ($master) has no scan twin and is no synchronizer stage"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops, SE on [$scan_en getName], SI left for the stitch"
puts "scan_swap: [llength $kept] synchronizer stages kept: [join $kept {, }]"

# Clock domains
# Each clock port is traced through buffers, inverters and clock gates to its registers.
proc trace_clock {port} {
  set registers {}
  set macros 0
  set gates 0
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} {
        incr macros
      } elseif {[string match ICG* $master]} {
        incr gates
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        error "scan_swap: clock $port reaches [$inst getName] ($master), which the trace doesn't follow"
      }
    }
  }
  return [list $registers $macros $gates]
}

# Each scan flop keeps its clock in the property scan_domain, which the stitch reads.
set traced 0
foreach clock {clk pclk} {
  lassign [trace_clock $clock] registers macros gates
  set scan 0
  foreach inst $registers {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      odb::dbStringProperty_create $inst scan_domain $clock
      incr scan
    }
  }
  puts [format "scan_swap: %-4s %5d scan flops, %3d other flops, %2d clock gates, %2d macro clock pins" \
    $clock $scan [expr {[llength $registers] - $scan}] $gates $macros]
  incr traced $scan
}
if {$traced != $swapped} {
  error "scan_swap: [expr {$swapped - $traced}] scan flops are clocked by neither clk nor pclk"
}

write_db $flow_dir/scan_swap.odb
write_sdc $flow_dir/scan_swap.sdc
