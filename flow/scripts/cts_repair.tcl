# CLOCK TREE REPAIR
# A session of its own on the built and balanced tree: the clock slew repair below stopped with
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
# what slews, and the far loads (above 50 ps) get a buffer of their own at their centre.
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
      } elseif {[llength $far] > 0 && [llength $far] < [llength [$net getITerms]] - 1} {
        lappend splits [list $net $far]
      }
    }
  }
  # Editing pass: the resizer's own edits first, then plain master swaps in the database. Edits
  # made between timing queries left the estimate in a state that the next estimate refused
  # (EST-0104).
  foreach entry $splits {
    lassign $entry net far
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x / 1000.0}]
      set sum_y [expr {$sum_y + $y / 1000.0}]
    }
    set pins [lmap load $far {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] \
      -buffer_name clock_split_$split_index -net_name clock_split_$split_index
    incr split_index
  }
  foreach entry $splits {
    [[lindex $entry 1 0] getNet] setSigType CLOCK
  }
  foreach entry $swaps {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "clock slew round $round: [llength $swaps] drivers made stronger, [llength $splits] nets split"
  if {[llength $swaps] == 0 && [llength $splits] == 0} break
  estimate_parasitics -placement
}

# TIMING REPAIR
# Setup first, at SS and FF, with the closure cells. Hold then takes the RVT delay cells
# (HB1xp67 to HB4xp67), which give 20 to 60 ps each where an LVT or SLVT buffer gives 10 to 15:
# with plain buffers every scan hop needed one or two, 13,837 in all, and 3,630 ps of hold was
# still missed at FF. The hold margin covers the gap between estimated and extracted wires. The
# delay cells are barred again afterwards, so that later repairs choose them only for hold.
repair_timing -setup -verbose
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 20 -max_buffer_percent 30 -verbose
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
