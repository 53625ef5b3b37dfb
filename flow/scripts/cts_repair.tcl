# CLOCK TREE REPAIR
# A session of its own on the built tree: the clock slew repair below stopped with
# EST-0104 (inconsistent parasitics state) when it ran in the session that built the tree.
set ::clock_tree_built 1
set design_input $::env(FLOW_DIR)/4_1_tree.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
# The tree is routed on M5, and every tree pin stays under 60 ps at SS
set_wire_rc -clock -layer M5
set_max_transition -clock_path 60 [all_clocks]
estimate_parasitics -placement

# CLOCK SLEW
# Every tree pin stays under 60 ps at SS: a driver whose load slews above 55 ps on estimated wires
# is made one size stronger, up to BUFx24. Where the driver is already that strong, the wire is
# what slews, and the loads are split into two halves across their longer spread, each behind a
# buffer halfway from the driver to the half's centre. Every load then gains the same stage: in
# route-1 only the far loads got one, which clocked them up to 50 ps after their neighbours on the
# same net.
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
set stronger [dict create BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24]
set split_index 0
for {set round 1} {$round <= 4} {incr round} {
  # Reading pass: the nets over 55 ps, each with its driver and its loads over 50 ps
  set swaps {}
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      set worst [expr {max($worst, $slew)}]
      if {$slew > 50.0} {
        lappend far $iterm
      }
    }
    if {$worst <= 55.0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF[^_]*)_(ASAP7_75t_.*)$} $master -> size suffix] && [dict exists $stronger $size]} {
        lappend swaps [list [$iterm getInst] [dict get $stronger $size]_$suffix]
      } elseif {[llength $far] > 0} {
        lappend splits [list $net [lmap load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load
        }]]
      }
    }
  }
  # Editing pass: the resizer's own edits first, then plain master swaps in the database. Edits
  # made between timing queries left the estimate in a state that the next estimate refused
  # (EST-0104).
  foreach entry $splits {
    lassign $entry net loads
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
      }
    }
    foreach half [halves $loads] {
      set pins [lmap load $half {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      lassign [centre_of $half] centre_x centre_y
      set x [expr {($driver_x / 1000.0 + $centre_x) / 2.0}]
      set y [expr {($driver_y / 1000.0 + $centre_y) / 2.0}]
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_SL \
        -location [list $x $y] -buffer_name clock_split_$split_index -net_name clock_split_$split_index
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
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "clock slew round $round: [llength $swaps] drivers made stronger, [llength $splits] nets split"
  if {[llength $swaps] == 0 && [llength $splits] == 0} break
  estimate_parasitics -placement
}

# SKEW BALANCING
# The tree builder balances the subtrees behind the 118 clock gates only coarsely. In route-1 the
# sinks of clk were clocked from 284 to 363 ps at SS: each level of a gate's subtree beyond the
# shallowest added about 9 ps, and the slew repair's buffers added more to some leaves. Each leaf
# buffer whose sinks are clocked more than 10 ps ahead of the clock's 90th percentile of leaf means
# gets a small buffer in front of it, one a round, which delays only that leaf. A higher target
# (the 98th percentile) delayed most leaves by a further 7 ps, the launch of the worst setup path
# among them, and left the same early and late extremes.
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e20} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict lappend leaves [get_property $driver full_name] [list [get_property $clocks full_name] $arrival]
    }
  }
  return $leaves
}

set balance_index 0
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
  # The targets are set once, since each round's buffers move the percentile
  if {$round == 1} {
    set targets [dict create]
    dict for {clock leaf_means} $by_clock {
      set sorted [lsort -real $leaf_means]
      dict set targets $clock [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    }
  }
  set delayed {}
  dict for {driver entries} $leaves {
    if {![regexp {^(.*)/Y$} $driver -> driver_inst]} continue
    if {![string match BUF* [get_property [get_cells $driver_inst] ref_name]]} continue
    if {[dict get $means $driver] >= [dict get $targets [lindex $entries 0 0]] - 10.0} continue
    lappend delayed $driver_inst
  }
  foreach driver_inst $delayed {
    set inst [sta::sta_to_db_inst [get_cells $driver_inst]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $driver_inst/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_balance_$balance_index -net_name clock_balance_$balance_index
    # The new net takes a number after the given name, so it is found from the leaf buffer
    [[$inst findITerm A] getNet] setSigType CLOCK
    incr balance_index
  }
  puts [format "skew balancing round %d: %d buffers, targets %s" $round [llength $delayed] $targets]
  if {[llength $delayed] == 0} break
  estimate_parasitics -placement
}

# SCAN ORDER
source flow/scripts/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, at SS and FF, with the closure cells. Hold then takes the RVT delay cells
# (HB1xp67 to HB4xp67), which give 20 to 60 ps each where an LVT or SLVT buffer gives 10 to 15:
# with plain buffers every scan hop needed one or two, 13,837 in all, and 3,630 ps of hold was
# still missed at FF. The hold margin covers the gap between estimated and extracted wires, which
# over the 8,598 scan inputs of route-1 was under 6.1 ps for 99% of them and at most 18.6 ps; the
# repairs after global routing and on the routed database take the rest. The delay cells are
# barred again afterwards, so that later repairs choose them only for hold.
repair_timing -setup -verbose
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_dont_use $hold_cells

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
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
