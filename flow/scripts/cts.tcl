set design_input $::env(FLOW_DIR)/3_place.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the registers, which
# clocks the SRAMs well ahead of their flops and costs hold buffers at every macro pin. The macro
# clock pins are taken off the clock before the tree is built and hung on the register tree after.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    dict set macro_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "macro clock pins disconnected: [dict size $macro_clock_pins]"

# CLOCK WIRES
# The platform estimates clock wires at the average of all layers; the tree is routed on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# Every clock pin must stay under 60 ps of slew, measured at SS, so the tree repair works to that
# limit on clock paths.
set_max_transition -clock_path 60 [all_clocks]
# Timing repair after the tree can stop on the root nets' non-default rules (ODB-0445), so none
# is applied
clock_tree_synthesis \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets

# MACRO CLOCK HOOKUP
# Each macro clock pin joins the leaf net of the nearest clock sink (a flop or a clock gate) that
# the tree reaches through buffers alone, so that the macro stays on the free-running clock.
# Most flops sit behind clock gates, so a macro is clocked about one gate and one subtree ahead of
# them. Timing repair below sees that skew at the macro inputs and outputs.
proc register_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF|ICG)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

set leaves_by_root {}
dict for {iterm root_name} $macro_clock_pins {
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [register_leaves [$block findNet $root_name]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net ""
  set best_distance inf
  foreach leaf [dict get $leaves_by_root $root_name] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  puts [format "%s/%s on %s, %.1f um from the nearest sink" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best_net getName] [expr {$best_distance / 1000.0}]]
}

# The leaf buffer alone slewed at over 250 ps across the wire to a macro, so every macro gets a
# buffer of its own beside its clock pins.
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set macro_index 0
foreach inst [lsort -unique [lmap iterm [dict keys $macro_clock_pins] {$iterm getInst}]] {
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$macro_index]
  set net [odb::dbNet_create $block macro_clock_$macro_index]
  $net setSigType CLOCK
  foreach iterm [dict keys $macro_clock_pins] {
    if {[$iterm getInst] ne $inst} continue
    set leaf_net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  # Macros with their pins on the west edge face R0, mirrored ones face east
  set offset [expr {[$inst getOrient] eq "MY" ? 3000 : -3000 - [$macro_buffer getWidth]}]
  $buffer setLocation [expr {$pin_x + $offset}] [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  incr macro_index
}

# CLOCK ROOT BUFFERS
# The port driver can't carry the wire to the tree root in the core, whose input then slewed at
# 250 ps, so each clock gets a strong buffer beside its pin ahead of the tree.
foreach port {clk cfg_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0 + 3.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
}
global_connect
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean register clock arrival, which the constraints read only
# once the tree is marked as built.
set ::clock_tree_built 1
read_sdc constraints/ksip_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_slack_table $reports_dir/4_cts_before_repair.txt

# TIMING REPAIR
# Setup and hold at SS and FF together; the hold margin covers the gap between the estimated and
# the extracted wires. Every scan hop is a bare flop-to-flop path, and the configuration clock
# carries 100 ps of hold uncertainty, so hold takes more buffers than the default cap of 20% of
# the instances.
repair_timing -setup -hold -hold_margin 20 -max_buffer_percent 40 -verbose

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
