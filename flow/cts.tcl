# Clock trees of isoe, then setup and hold repair against the propagated clocks

set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/place.odb
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
read_sdc $project_dir/constraints/isoe_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc centre {object} {
  set box [$object getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers
# Steps that may add buffers of one kind only see every other buffer barred while they run.
set buffer_masters [lsort -unique [lmap cell [get_lib_cells *] {
  if {[$cell is_buffer]} {get_name $cell} else continue
}]]

proc bar_buffers_except {allowed} {
  set barred {}
  foreach name $::buffer_masters {
    if {$name in $allowed} continue
    set usable 1
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend barred $name
    }
  }
  set_dont_use $barred
  return $barred
}

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Macro clock pins
# The tree builder would put the 16 macros on a tree of their own, balanced apart from the
# flops that they talk to. Their clock pins are taken off here and hung on the register tree
# once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [sta::find_pin [$iterm getName]]]} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock nets"

# Tree
# The tree is sized with M5's resistance (19 ohm/um, where the platform assumes 51 for clocks),
# since it is routed from M4 up. Its trunk gets a rule of our own below, so the builder applies
# none, which also keeps repair_timing clear of ODB-0445. Long wires that the builder buffers
# take clock buffers too.
set_wire_rc -clock -layer M5

# One buffer size below the root keeps the levels alike. BUFx12 drives a leaf of 30 flops
# with a short rise, and the root takes the strongest buffer on the list.
set tree_buffer [lsearch -inline -regexp $clock_buffers {^BUFx12_}]
set root_buffer [lindex $clock_buffers end]
if {$tree_buffer eq {}} {
  error "cts: the clock buffer list has no BUFx12"
}
set barred [bar_buffers_except $clock_buffers]
clock_tree_synthesis -buf_list [list $tree_buffer] -root_buf $root_buffer \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets
unset_dont_use $barred

# Clock nets by level
# From a clock net, the tree is walked down through its buffers. A net that drives only tree
# buffers or clock gates belongs to the trunk, and one that reaches a register is a leaf. The
# walk stops at clock gates.
proc tree_nets {net} {
  set trunk {}
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::buffer_masters} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match ICG* $master] && ![$inst isBlock]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    } else {
      lappend trunk $net
    }
  }
  list $trunk $leaves
}

# Leaf repair
# Faults of the builder are repaired before the levels are read. It can hang a register on
# a net that otherwise feeds leaf buffers, one level above its neighbours: in run 16,
# u_tx_sched/data_ttt[0] sat beside 14 leaf buffers and arrived 25 ps before any other register.
# Such a register moves to the leaf of the nearest of those buffers. A leaf of a small gated
# tree can also take registers from both ends of its region: one leaf of the APB window's
# capture clock drove 11 registers spread over 93 um, with 69 ps of slew at TT, and the scan
# restitch then ran a 96 um wire from a weak scan output. Every other leaf of run 16 spanned
# 63 um or less and met the slew limit, so a leaf whose registers span more than 70 um in x or y
# is cut at the widest gap along that side. Each part gets its own buffer of the leaf's size at
# its centre, fed from the leaf buffer's input net, so the depth stays the same.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]] &&
        ![$inst isBlock]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_loads {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      lappend registers $iterm
    }
  }
  return $registers
}

set moved_registers 0
foreach net [$block getNets] {
  set registers [register_loads $net]
  if {![llength $registers]} continue
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $buffer_masters} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [register_loads $output]]} {
      lappend children [list $inst $output]
    }
  }
  if {[llength $registers] >= [llength $children]} continue
  foreach iterm $registers {
    lassign [centre [$iterm getInst]] x y
    set best {}
    foreach child $children {
      lassign [centre [lindex $child 0]] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list [lindex $child 1] $distance]
      }
    }
    $iterm connect [lindex $best 0]
    puts [format "cts: %s moved from trunk net %s to leaf %s, %.1f um from its buffer" \
      [[$iterm getInst] getName] [$net getName] [[lindex $best 0] getName] [lindex $best 1]]
    incr moved_registers
  }
}
puts "cts: $moved_registers registers moved from trunk nets to leaves"

set leaf_nets {}
foreach net [$block getNets] {
  if {[llength [register_loads $net]]} {
    lappend leaf_nets $net
  }
}
set split_leaves 0
while {[llength $leaf_nets]} {
  set leaf_nets [lassign $leaf_nets net]
  set located [lmap iterm [register_loads $net] {concat $iterm [centre [$iterm getInst]]}]
  set spans {}
  foreach index {1 2} {
    set values [lmap item $located {lindex $item $index}]
    lappend spans [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set index [expr {[lindex $spans 0] >= [lindex $spans 1] ? 1 : 2}]
  if {[lindex $spans [expr {$index - 1}]] <= 70} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ni $buffer_masters} {
    puts "cts: leaf [$net getName] spans [format %.1f [lindex $spans [expr {$index - 1}]]] um and has no buffer to copy"
    continue
  }
  set located [lsort -real -index $index $located]
  set cut 0
  set widest 0
  for {set position 1} {$position < [llength $located]} {incr position} {
    set gap [expr {[lindex $located $position $index] - [lindex $located [expr {$position - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $position
    }
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_leaves]
  set new_net [odb::dbNet_create $block clknet_split_$split_leaves]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  foreach item [lrange $located $cut end] {
    [lindex $item 0] connect $new_net
  }
  foreach inst [list $driver $buffer] part [list [lrange $located 0 [expr {$cut - 1}]] [lrange $located $cut end]] {
    set x [mean [lmap item $part {lindex $item 1}]]
    set y [mean [lmap item $part {lindex $item 2}]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts [format "cts: leaf %s spanned %.1f um, %d registers moved to %s" [$net getName] \
    [lindex $spans [expr {$index - 1}]] [expr {[llength $located] - $cut}] [$new_net getName]]
  lappend leaf_nets $net $new_net
  incr split_leaves
}
puts "cts: $split_leaves leaves split"

# Stray registers
# The builder can also leave a register far from its leaf buffer with another leaf buffer of
# the same depth beside it. In run 18, u_dau/u_desc/client_port[1].data[121] sat 50 um from its
# leaf buffer and 5.5 um from a cousin's, and at sign-off it was the latest register, 5.4 ps
# after the next. A register more than 20 um from its leaf buffer moves to the nearest leaf
# whose buffer hangs below the same grandparent net, if that buffer is within half the distance.
proc leaf_cousins {driver} {
  set cousins {}
  set parent [driver_of [[$driver findITerm A] getNet]]
  if {$parent eq "NULL" || [[$parent getMaster] getName] ni $::buffer_masters} {
    return {}
  }
  foreach uncle_input [[[$parent findITerm A] getNet] getITerms] {
    set uncle [$uncle_input getInst]
    if {![$uncle_input isInputSignal] || [[$uncle getMaster] getName] ni $::buffer_masters} continue
    set uncle_net [[$uncle findITerm Y] getNet]
    if {$uncle_net eq "NULL"} continue
    foreach input [$uncle_net getITerms] {
      set cousin [$input getInst]
      if {![$input isInputSignal] || $cousin eq $driver || [[$cousin getMaster] getName] ni $::buffer_masters} continue
      set cousin_net [[$cousin findITerm Y] getNet]
      if {$cousin_net ne "NULL" && [llength [register_loads $cousin_net]]} {
        lappend cousins $cousin
      }
    }
  }
  return $cousins
}

set stray_registers 0
foreach net [$block getNets] {
  set registers [register_loads $net]
  if {![llength $registers]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ni $buffer_masters} continue
  lassign [centre $driver] driver_x driver_y
  set cousins {}
  foreach iterm $registers {
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= 20} continue
    if {![llength $cousins]} {
      set cousins [leaf_cousins $driver]
    }
    set best {}
    foreach cousin $cousins {
      lassign [centre $cousin] cousin_x cousin_y
      set cousin_distance [expr {abs($cousin_x - $x) + abs($cousin_y - $y)}]
      if {$best eq {} || $cousin_distance < [lindex $best 1]} {
        set best [list $cousin $cousin_distance]
      }
    }
    if {$best eq {} || [lindex $best 1] > $distance / 2} continue
    set target [[[lindex $best 0] findITerm Y] getNet]
    $iterm connect $target
    puts [format "cts: %s moved from leaf %s, %.1f um from its buffer, to leaf %s, %.1f um" \
      [[$iterm getInst] getName] [$net getName] $distance [$target getName] [lindex $best 1]]
    incr stray_registers
  }
}
puts "cts: $stray_registers stray registers moved to a nearer leaf"

# Trunk rule
# Trunk nets are long and few, so they get double spacing on every layer they can use,
# against coupling. They keep the default width: M2 to M7 accept only plain rectangles, and a
# double-width wire joined to a default via left 189 Rect Only markers on M4 and M5 in run 08.
set source_clock {}
create_ndr -name clock_trunk -spacing "$::env(MIN_CLOCK_LAYER):$::env(MAX_SIGNAL_LAYER) *2"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    dict set source_clock [$net getName] [get_name $clock]
    lassign [tree_nets $net] trunk leaves
    foreach trunk_net $trunk {
      assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    }
    puts "cts: [get_name $clock] tree of [llength $trunk] trunk nets and [llength $leaves] leaf nets"
  }
}

# Macro clock pins back on the tree
# A regfile's clock pin loads 25 fF, as much as 40 flops, so no leaf can take a macro as it
# stands. Each macro gets a buffer of its own just outside its pin edge, driven from the
# nearest net that feeds leaf buffers, so its clock passes as many buffers as the registers'
# clock does. The buffer drives about twice a leaf's load, so it takes the root's size.
set macros {}
set macro_buffers {}
set macro_feeds {}
foreach pair $macro_pins {
  lassign $pair iterm old_net
  dict lappend macros [[$iterm getInst] getName] $iterm
  dict set old_nets [[$iterm getInst] getName] $old_net
}
set index 0
dict for {name iterms} $macros {
  set inst [$block findInst $name]
  lassign [tree_nets [dict get $old_nets $name]] trunk leaves
  dict set macro_feeds $name [concat $trunk $leaves]
  set parents {}
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $buffer_masters} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ni $parents} {
        lappend parents [$input getNet]
      }
    }
  }
  if {![llength $parents]} {
    error "cts: no net feeds leaf buffers below [[dict get $old_nets $name] getName] for $name"
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set best {}
  foreach parent $parents {
    foreach load [$parent getITerms] {
      lassign [centre $load] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $parent $distance]
      }
    }
  }
  lassign $best parent distance

  set box [$inst getBBox]
  set offset [expr {$::env(MACRO_HALO) + 1.0}]
  if {abs($x - [um [$box xMin]]) < abs($x - [um [$box xMax]])} {
    set buffer_x [expr {[um [$box xMin]] - $offset}]
  } else {
    set buffer_x [expr {[um [$box xMax]] + $offset}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-42s fed from %-28s %5.1f um away" $name [$parent getName] $distance]
  set old_name [[dict get $old_nets $name] getName]
  if {![dict exists $source_clock $old_name]} {
    error "cts: $name was clocked from $old_name, which no clock port drives"
  }
  dict set macro_buffers $name [list clkbuf_macro_$index clknet_macro_$index [dict get $source_clock $old_name]]
  incr index
}

# Scan restitch by clock leaf
# The placement stitch ignores the tree, so neighbours in a chain often hang on different
# leaves, and every such pair is a hold path with almost no data delay. Each chain is now cut
# again from the same flops, leaf by leaf: its leaves run north up the west half of the strip
# and south down the east half, and the flops of one leaf follow each other nearest first.
# The chains keep their lengths, so scan_chains.txt from placement still holds.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  expr {[[$inst getMaster] getName] in $::buffer_masters}
}

# Walks from scan_in[index] across port and repair buffers to the first SI, then along the
# chain, and returns the net that feeds the first SI and the input that leads to scan_out.
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next {}
    foreach iterm [loads_of $net] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $net [trace_tail $index]]
      }
      if {[is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq {}} {
      error "cts: scan_in\[$index\] reaches no SI"
    }
    set net $next
  }
}

# From scan_out[index] back across buffers to the input that a flop's QN net feeds. A buffer
# is crossed only while the net it drives goes nowhere else, because the tail is reconnected
# below and would take any logic behind a shared repair buffer with it.
proc trace_tail {index} {
  set bterm [$::block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set tail $bterm
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "cts: scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [llength [loads_of $net]] + [llength [$net getBTerms]] > 1} {
      return $tail
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
}

# A buffer left without loads goes, and so does the buffer before it, up to a net that still
# has loads or is not a buffer's output.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && ![llength [loads_of $net]] && ![llength [$net getBTerms]] &&
         [$net getName] ni $::chain_starts} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc nearest_first {flops x y} {
  set order {}
  set left [lmap inst $flops {concat $inst [centre $inst]}]
  while {[llength $left]} {
    set best 0
    set best_distance {}
    set position 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $item 0]
    lassign [lrange $item 1 2] x y
  }
  return $order
}

# Orders the flops of one strip leaf by leaf, as above
proc leaf_order {flops} {
  set leaves {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  set located {}
  dict for {name members} $leaves {
    set driver [driver_of [$::block findNet $name]]
    lappend located [concat [list $members] [centre $driver]]
  }
  set located [lsort -real -index 1 $located]
  set total [llength $flops]
  set west {}
  set east {}
  set count 0
  foreach item $located {
    if {$count < $total / 2} {
      lappend west $item
    } else {
      lappend east $item
    }
    incr count [llength [lindex $item 0]]
  }
  set order {}
  lassign {0 0} x y
  foreach item [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
    set members [nearest_first [lindex $item 0] $x $y]
    lappend order {*}$members
    lassign [centre [lindex $members end]] x y
  }
  return $order
}

set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property ne "NULL"} {
    dict lappend domains [$property getValue] $inst
  }
}

# The flops are cut into strips by their leaf driver's x, so that a leaf stays in one strip
# except at a strip's edge, and each strip keeps the count that placement gave it.
proc leaf_strips {flops count} {
  set located [lmap inst $flops {
    list $inst [lindex [centre [driver_of [[$inst findITerm CLK] getNet]]] 0] [lindex [centre $inst] 0]
  }]
  set located [lsort -real -index 1 [lsort -real -index 2 $located]]
  set total [llength $located]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend result [lmap item [lrange $located $first $last] {lindex $item 0}]
  }
  return $result
}

set chains [leaf_strips [dict get $domains clk] 16]
lappend chains [dict get $domains pclk]
set ends {}
set chain_starts {}
for {set index 0} {$index < 17} {incr index} {
  lappend ends [trace_chain $index]
  lappend chain_starts [[lindex $ends end 0] getName]
}
foreach inst [concat {*}$chains] {
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  $iterm disconnect
  remove_dead_buffers $net
}
foreach end $ends {
  set tail [lindex $end 1]
  set net [$tail getNet]
  $tail disconnect
  remove_dead_buffers $net
}
foreach flops $chains end $ends {
  lassign $end net tail
  foreach inst [leaf_order $flops] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  $tail connect $net
}

# Leaf changes along the chains
set leaf_changes 0
foreach inst [concat {*}$chains] {
  set previous [driver_of [[$inst findITerm SI] getNet]]
  if {$previous ne "NULL" && [$previous findITerm CLK] ne "NULL" &&
      [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    incr leaf_changes
  }
}
puts "cts: chains restitched by clock leaf, $leaf_changes of [llength [concat {*}$chains]] scan paths change leaf"

# Budgets after the tree
# The port budgets count from the mean arrival at the registers, so the constraints are read
# again now that the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project_dir/constraints/isoe_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate balance
# The builder balances a gated subtree only coarsely against the free leaves: on the frozen RTL
# the register means of the 170 gated groups spread from 401 to 516 ps at the slow corner, while
# the ungated registers sat at 454 to 495 ps. A gate whose registers' mean lies more than 10 ps
# before the ungated registers' mean gets a clock buffer in front of its clock pin, placed at the
# gate, one more in each round while it stays early. The gate's old net sees the same single load,
# so nothing else moves. Feeding early gates from later tree nets instead was tried first, and the
# spread did not shrink, because the moved gates loaded the leaves.
# A gate whose registers come more than 20 ps after that mean is fed instead from the input net
# of the tree buffer that drives it, one level up, once. In run 18 the latest gated groups came
# up to 35 ps after the mean at this point and 25 ps after it at sign-off, and one tree buffer at
# the leaf level is worth about as much. A gate pin loads a net far less than a leaf buffer does,
# so the net above hardly slows.
proc register_arrivals {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]] && ![$inst isBlock]} {
        lappend arrivals [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

set delay_master [[ord::get_db] findMaster [lsearch -inline -regexp $clock_buffers {^BUFx4_}]]
set clk_net [[$block findBTerm clk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set delay_buffers 0
set raised_gates 0
set raised [dict create]
set lateness_of [dict create]
for {set round 0} {$round < 5} {incr round} {
  lassign [tree_nets $clk_net] trunk leaves
  set target [mean [concat {*}[lmap leaf $leaves {register_arrivals $leaf}]]]
  set spread {}
  set early {}
  set late {}
  foreach gate $gates {
    set registers [register_arrivals [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set lateness [expr {[mean $registers] - $target}]
    dict set lateness_of [$gate getName] $lateness
    lappend spread $lateness
    if {$lateness < -10} {
      lappend early $gate
    } elseif {$lateness > 20 && ![dict exists $raised [$gate getName]]} {
      lappend late $gate
    }
  }
  puts [format "cts: gate balance round %d, gated register means %.1f to %.1f ps from the ungated mean %.1f ps, %d gates early, %d late" \
    $round [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target [llength $early] [llength $late]]
  if {![llength $early] && ![llength $late]} break
  foreach gate $late {
    dict set raised [$gate getName] 1
    set input [$gate findITerm CLK]
    set driver [driver_of [$input getNet]]
    if {$driver eq "NULL" || ![is_buffer $driver] || [string match clkbuf_gate_* [$driver getName]]} continue
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL"} continue
    $input connect $above
    puts [format "cts: gate %s %.1f ps late, fed from %s" [$gate getName] \
      [dict get $lateness_of [$gate getName]] [$above getName]]
    incr raised_gates
  }
  foreach gate $early {
    set input [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_gate_$delay_buffers]
    set net [odb::dbNet_create $block clknet_gate_$delay_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr delay_buffers
  }
  estimate_parasitics -placement
}
puts "cts: $delay_buffers clock buffers in front of early clock gates, $raised_gates late gates fed one level up"

# Macro clock balance
# A macro's clock can still come early or late, by the level of its feed and the wire to its
# buffer. A macro more than 15 ps from its clock's register mean at the slow corner is fed
# instead from the ungated tree net, with a pin within 40 um of its buffer, whose arrival plus
# the delay that the buffer adds comes nearest the mean. Gated nets are never taken, since a
# macro's clock must not stop. Two rounds.
proc macro_lateness {name means} {
  lassign [dict get $::macro_buffers $name] buffer net clock
  set latest {}
  foreach iterm [[$::block findNet $net] getITerms] {
    if {[$iterm getInst] ne [$::block findInst $name]} continue
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  expr {$latest - [dict get $means $clock]}
}

proc clock_means {} {
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
  }
  return $means
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    }
  }
}

for {set round 0} {$round < 2} {incr round} {
  set means [clock_means]
  set moved 0
  dict for {name entry} $macro_buffers {
    set lateness [macro_lateness $name $means]
    if {abs($lateness) <= 15} continue
    set buffer [$block findInst [lindex $entry 0]]
    set input [$buffer findITerm A]
    set feed_arrival [net_arrival [$input getNet]]
    if {$feed_arrival eq {}} continue
    set added [expr {$lateness + [dict get $means [lindex $entry 2]] - $feed_arrival}]
    lassign [centre $buffer] x y
    set best {}
    foreach net [dict get $macro_feeds $name] {
      set near 0
      foreach load [$net getITerms] {
        lassign [centre $load] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= 40} {
          set near 1
          break
        }
      }
      set arrival [net_arrival $net]
      if {!$near || $arrival eq {}} continue
      set miss [expr {abs($arrival + $added - [dict get $means [lindex $entry 2]])}]
      if {$best eq {} || $miss < [lindex $best 1]} {
        set best [list $net $miss]
      }
    }
    if {$best eq {} || [lindex $best 0] eq [$input getNet] || [lindex $best 1] > abs($lateness) - 5} continue
    $input connect [lindex $best 0]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}
set means [clock_means]
set lateness [lmap name [dict keys $macro_buffers] {macro_lateness $name $means}]
puts [format "cts: macro clocks arrive %.1f to %.1f ps after their register mean at slow" \
  [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness]]

proc report_clocks {stage} {
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1
    foreach clock [all_clocks] {
      set name [get_name $clock]
      sta::redirect_string_begin
      report_clock_latency -clocks $name -scenes $corner -digits 1
      set text [sta::redirect_string_end]
      puts -nonewline $text
      regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text -> earliest latest
      puts [format "$stage: %-4s at %-4s latency %5.1f to %5.1f ps, skew %5.1f ps, register mean %5.1f ps" \
        $name $corner $earliest $latest [expr {$latest - $earliest}] [mean_clock_arrival $name $corner]]
    }
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "$label %-4s setup WNS %7.1f ps, TNS %10.1f ps, hold WNS %6.1f ps, TNS %8.1f ps" \
      $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

report_cts
report_slack "cts: before repair,"

# Repair
# Setup is repaired first, to the stage's margin above zero. Hold follows with the weak
# buffers of the hold list alone: every other buffer is barred for that step only.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) {*}$::env(SETUP_REPAIR_EFFORT) -verbose
set barred [bar_buffers_except $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $barred

# Legalization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clocks cts
report_slack "cts:"
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $flow_dir/cts_hold_paths.rpt
write_endpoint_slack $flow_dir/cts_slack.tsv

write_db $flow_dir/cts.odb
write_sdc $flow_dir/cts.sdc
