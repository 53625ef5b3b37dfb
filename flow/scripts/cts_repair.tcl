# CLOCK TREE REPAIR
# A session of its own on the built tree: the clock slew repair below stopped with EST-0104
# (inconsistent parasitics state) when it ran in the session that built the tree.
set ::clock_tree_built 1
set design_input $::env(FLOW_DIR)/4_1_tree.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer M5
set_max_transition -clock_path 50 [all_clocks]
estimate_parasitics -placement

# CLOCK SLEW
# Tree pins are held to 50 ps on estimated wires. A driver whose loads slew above that is made
# one size stronger, up to BUFx24. Where the driver is already that strong, or is a clock gate,
# the wire is what slews, and the loads are split into two halves across their longer spread.
# Buffering only the far loads clocked them up to 50 ps after their neighbours.
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / 1000.0}]
    set sum_y [expr {$sum_y + $y / 1000.0}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc halves {iterms} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set keyed [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set xs [lsort -integer [lmap entry $keyed {lindex $entry 0}]]
  set ys [lsort -integer [lmap entry $keyed {lindex $entry 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set split_index 0
proc repair_clock_slew {pass} {
  upvar #0 block block db db split_index split_index
  set stronger [dict create BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24]
  for {set round 1} {$round <= 6} {incr round} {
    # Reading pass first: edits between timing queries left the estimate in a state that the
    # next estimate refused (EST-0104)
    set swaps {}
    set splits {}
    set moved 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set worst 0.0
      foreach iterm [loads_of $net] {
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= 50.0} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF[^_]*)_(ASAP7_75t_.*)$} $master -> size suffix] && [dict exists $stronger $size]} {
          lappend swaps [list [$iterm getInst] [dict get $stronger $size]_$suffix]
        } else {
          lappend splits [list $net [loads_of $net]]
        }
      }
    }

    foreach entry $splits {
      lassign $entry net loads
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found driver_x driver_y
          set driver [$iterm getInst]
        }
      }
      # A buffer driver gets an LVT copy for the second half, fed from its own input, so that no
      # load gains a stage. A buffer with a single load moves halfway towards it instead: behind
      # a buffer inserted halfway, the component 1 accumulator's a_final and a_pair[1] flops, each
      # the only load of a BUFx24 leaf more than 80 um away, were clocked 28 ps after their
      # neighbours and were the latest sinks (runs/tree-2.rst). A clock gate's loads go behind two
      # buffers, and a clock gate's single load behind one.
      set buffer_driver [regexp {^BUF} [[$driver getMaster] getName]]
      if {$buffer_driver && [llength $loads] == 1} {
        lassign [[lindex $loads 0] getAvgXY] found load_x load_y
        set x [expr {int(($driver_x + $load_x) / 2)}]
        set y [expr {int(($driver_y + $load_y) / 2)}]
        $driver setLocation $x [expr {$y - $y % 270}]
        $driver setPlacementStatus PLACED
        incr moved
        continue
      }
      if {$buffer_driver} {
        lassign [halves $loads] near far
        lassign [centre_of $far] centre_x centre_y
        regsub {_SL$} [[$driver getMaster] getName] _L master
        set copy [odb::dbInst_create $block [$db findMaster $master] clock_split_$split_index]
        set copy_net [odb::dbNet_create $block clock_split_net_$split_index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach load $far {
          $load disconnect
          $load connect $copy_net
        }
        set x [expr {int(($driver_x + $centre_x * 1000) / 2)}]
        set y [expr {int(($driver_y + $centre_y * 1000) / 2)}]
        $copy setLocation $x [expr {$y - $y % 270}]
        $copy setPlacementStatus PLACED
        incr split_index
        continue
      }
      foreach half [halves $loads] {
        lassign [centre_of $half] centre_x centre_y
        set x [expr {($driver_x / 1000.0 + $centre_x) / 2.0}]
        set y [expr {($driver_y / 1000.0 + $centre_y) / 2.0}]
        insert_buffer -net [$net getName] -load_pins [lmap load $half {pin_of $load}] \
          -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
          -buffer_name clock_split_$split_index -net_name clock_split_$split_index
        incr split_index
      }
    }
    foreach entry $splits {
      foreach load [lindex $entry 1] {
        [$load getNet] setSigType CLOCK
      }
    }
    foreach entry $swaps {
      lassign $entry inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts "clock slew, $pass, round $round: [llength $swaps] drivers made stronger,\
      [expr {[llength $splits] - $moved}] nets split, $moved single-load drivers moved"
    if {[llength $swaps] == 0 && [llength $splits] == 0} break
    estimate_parasitics -placement
  }
}

repair_clock_slew "after the tree"

# SKEW BALANCING
# The tree builder balances the subtrees behind the 118 clock gates only coarsely: each level of a
# gate's subtree beyond the shallowest adds about 9 ps. Each leaf buffer whose sinks are clocked
# more than 10 ps ahead of the clock's 90th percentile of leaf means gets a small LVT buffer in
# front of it, one a round, which delays only that leaf. The targets are set once, since each
# round's buffers move the percentile. A BUFx2 in front of a BUFx16f leaf adds about 25 ps on
# extracted wires, so a leaf less than 18 ps ahead of its target gets a BUFx4f, which adds less
# (runs/tree-2.rst, trial t8). A leaf is delayed only while its flops launch no path
# with less than 40 ps of setup slack beyond the delay it still needs, since global routing takes
# about 27 ps of setup slack from the tree stage's estimate. Delaying the accumulator's select
# registers cost 30 ps on the forwarding path. A clock gate whose every leaf is to be delayed gets
# one buffer at its clock input instead of one a leaf, sized by its least early leaf: balancing
# one by one put 459 LVT buffers in the tree, whose power took back what the fewer hold cells had
# saved (runs/tree-2.rst, trial t11).
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e20} continue
    set launch 1e30
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $launch} {
        set launch $slack
      }
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict lappend leaves [get_property $driver full_name] \
        [list [get_property $clocks full_name] $arrival $launch]
    }
  }
  return $leaves
}

# The clock gate that drives a leaf through buffers only, or an empty string
proc gate_of_leaf {driver} {
  while {[regexp {^(.*)/[^/]+$} $driver -> inst]} {
    set ref [get_property [get_cells $inst] ref_name]
    if {[string match ICG* $ref]} {
      return $inst
    }
    if {![string match BUF* $ref]} break
    set upstream [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $inst/A]] \
      -filter "direction == output"]
    if {[llength $upstream] != 1} break
    set driver [get_property $upstream full_name]
  }
  return ""
}

# A buffer in front of one clock pin, placed at its cell. The new net takes a number after the
# given name, so it is found from the pin.
proc delay_clock_pin {inst_name pin cell name} {
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/$pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
  [[$inst findITerm $pin] getNet] setSigType CLOCK
}

set balance_index 0
set gate_balance_index 0
for {set round 1} {$round <= 10} {incr round} {
  set leaves [leaf_arrivals]
  set means [dict create]
  set by_clock [dict create]
  dict for {driver entries} $leaves {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    dict set means $driver $mean
    dict lappend by_clock [lindex $entries 0 0] $mean
  }
  if {$round == 1} {
    set targets [dict create]
    dict for {clock leaf_means} $by_clock {
      set sorted [lsort -real $leaf_means]
      dict set targets $clock [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    }
  }
  # Each leaf's lateness, or -1 where it is not to be delayed, grouped by clock gate
  set lateness_of [dict create]
  set gate_leaves [dict create]
  dict for {driver entries} $leaves {
    set lateness [expr {[dict get $targets [lindex $entries 0 0]] - [dict get $means $driver]}]
    set launch [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    if {$lateness <= 10.0 || $launch < $lateness + 40.0} {
      set lateness -1.0
    }
    dict set lateness_of $driver $lateness
    set gate [gate_of_leaf $driver]
    if {$gate ne ""} {
      dict lappend gate_leaves $gate $driver
    }
  }
  # A gate that clocks another gate is left to its leaves
  foreach gate [dict keys $gate_leaves] {
    set upstream [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/CLK]] \
      -filter "direction == output"]
    if {[llength $upstream] == 1} {
      set parent [gate_of_leaf [get_property $upstream full_name]]
      if {$parent ne ""} {
        dict lappend gate_leaves $parent ""
      }
    }
  }
  set gated {}
  set gate_delayed {}
  dict for {gate drivers} $gate_leaves {
    if {"" in $drivers} continue
    set least [tcl::mathfunc::min {*}[lmap driver $drivers {dict get $lateness_of $driver}]]
    if {$least < 0.0} continue
    lappend gate_delayed [list $gate [expr {$least < 18.0 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
    lappend gated {*}$drivers
  }
  foreach entry $gate_delayed {
    lassign $entry gate cell
    delay_clock_pin $gate CLK $cell clock_gate_balance_$gate_balance_index
    incr gate_balance_index
  }
  set delayed {}
  dict for {driver entries} $leaves {
    if {![regexp {^(.*)/Y$} $driver -> driver_inst]} continue
    if {![string match BUF* [get_property [get_cells $driver_inst] ref_name]]} continue
    if {$driver in $gated} continue
    set lateness [dict get $lateness_of $driver]
    if {$lateness < 0.0} continue
    lappend delayed [list $driver_inst [expr {$lateness < 18.0 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
  }
  foreach entry $delayed {
    lassign $entry driver_inst cell
    delay_clock_pin $driver_inst A $cell clock_balance_$balance_index
    incr balance_index
  }
  puts [format "skew balancing round %d: %d gate buffers, %d leaf buffers, targets %s" $round \
    [llength $gate_delayed] [llength $delayed] $targets]
  if {[llength $delayed] == 0 && [llength $gate_delayed] == 0} break
  estimate_parasitics -placement
}

# MACRO CLOCK HOOKUP
# Each macro takes the nearest node of the clock tree ahead of the clock gates, and a chain of LVT
# buffers beside its clock pins long enough to clock it at the mean flop arrival. Hooked to the
# nearest flop's leaf, two banks sat behind the register tree's delay buffers and were clocked
# last. Nodes behind a clock gate or a delay buffer of the tree builder are not candidates.
proc flop_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks full_name] ne $clock} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e20} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc tree_nodes {root_net} {
  set nodes {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend nodes [list $net $x $y [get_property [pin_of $iterm] arrival_max_rise]]
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match delaybuf_* [$inst getName]]} continue
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nodes
}

proc place_beside {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y) - int($y) % 270}]
  $inst setPlacementStatus PLACED
}

set clock_root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set clock_root [[[$iterm getInst] findITerm Y] getNet]
}
set mean [flop_mean clk]
set nodes [tree_nodes $clock_root]
set macro_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set macro_index 0
set macro_pins [dict create]
foreach inst_name [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] {
  set inst [$block findInst $inst_name]
  set pins [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set iterm
  }]
  lassign [centre_of $pins] pin_x pin_y
  set pin_x [expr {$pin_x * 1000}]
  set pin_y [expr {$pin_y * 1000}]
  # The latest node within 40 um that is still 20 ps ahead of the flop mean, else the nearest
  set best_distance 1e30
  set best_arrival -1e30
  foreach node $nodes {
    lassign $node net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set near [expr {$distance <= 40000 && $arrival <= $mean - 20.0}]
    if {($near && $arrival > $best_arrival) || ($best_arrival < -1e29 && $distance < $best_distance)} {
      set best_distance $distance
      set best [list $net $x $y]
      if {$near} {
        set best_arrival $arrival
      }
    }
  }
  lassign $best node_net node_x node_y
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$macro_index]
  set net [odb::dbNet_create $block macro_clock_$macro_index]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  # Macros with their pins on the west edge face R0, mirrored ones face east
  set offset [expr {[$inst getOrient] eq "MY" ? 3000 : -3000 - [$macro_buffer getWidth]}]
  place_beside $buffer [expr {$pin_x + $offset}] $pin_y
  set input_net $node_net
  if {$best_distance > 30000} {
    set trunk [odb::dbInst_create $block $trunk_buffer macro_trunk_buffer_$macro_index]
    set input_net [odb::dbNet_create $block macro_trunk_$macro_index]
    $input_net setSigType CLOCK
    [$trunk findITerm A] connect $node_net
    [$trunk findITerm Y] connect $input_net
    place_beside $trunk [expr {($node_x + $pin_x) / 2}] [expr {($node_y + $pin_y) / 2}]
  }
  [$buffer findITerm A] connect $input_net
  dict set macro_pins $inst_name [list $buffer $input_net [expr {$pin_x + $offset}] $pin_y]
  puts [format "%s on %s, %.1f um away" $inst_name [$node_net getName] [expr {$best_distance / 1000.0}]]
  incr macro_index
}
global_connect
estimate_parasitics -placement

repair_clock_slew "after balancing"

# Delay buffers go in front of each macro buffer, one a round, while the macro is clocked more
# than 8 ps ahead of the flop mean
set mean [flop_mean clk]
set delay_index 0
for {set round 1} {$round <= 8} {incr round} {
  set added 0
  dict for {inst_name entry} $macro_pins {
    lassign $entry buffer input_net x y
    set pin [lindex [get_pins $inst_name/*clk] 0]
    set arrival [get_property $pin arrival_max_rise]
    if {$round == 1 || $arrival < $mean - 8.0} {
      puts [format "macro clock round %d: %s at %.1f ps, flop mean %.1f ps" $round $inst_name $arrival $mean]
    }
    if {$arrival >= $mean - 8.0} continue
    set delay [odb::dbInst_create $block $delay_buffer macro_delay_buffer_$delay_index]
    set delay_net [odb::dbNet_create $block macro_delay_$delay_index]
    $delay_net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $input_net
    [$delay findITerm Y] connect $delay_net
    [$buffer findITerm A] connect $delay_net
    place_beside $delay $x [expr {$y + 270 * (1 + $delay_index % 4)}]
    dict set macro_pins $inst_name [list $buffer $delay_net $x $y]
    incr delay_index
    incr added
  }
  if {$added == 0} break
  global_connect
  estimate_parasitics -placement
}

# SCAN ORDER
source flow/scripts/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, at SS and FF, with the closure cells. Hold then takes the RVT delay cells
# (HB1xp67 to HB4xp67), which give 20 to 60 ps each where an LVT or SLVT buffer gives 10 to 15.
# The hold margin covers the gap between estimated and extracted hold slack, which over the 8,598
# scan inputs of release 1.1 was under 6.1 ps for 99% of them, rounded up. Global routing and the
# routed ECO repair the rest. The delay cells are barred again afterwards, so that later repairs choose them
# only for hold.
repair_timing -setup -setup_margin 40 -verbose
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 7 -max_buffer_percent 30 -verbose
set_dont_use $hold_cells

# DETAILED PLACEMENT
global_connect
# No optimize_mirroring here either (see place.tcl): in runs/signoff-5 it mirrored 23,589 cells
# where the release build had mirrored 23,588, and routing then differed.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $reports_dir/4_cts_clock.txt
file delete $report
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_slack_table $reports_dir/4_cts_timing.txt
report_checks -scenes ss -path_delay max -group_path_count 10 -sort_by_slack -digits 1 >> $reports_dir/4_cts_timing.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports_dir/4_cts_timing.txt
report_design_area
write_db $flow_dir/4_cts.odb
