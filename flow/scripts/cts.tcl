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

# The leaf buffer alone slewed at over 250 ps across the wire to a macro, and a buffer beside the
# macro at 63 ps at its own input. Every macro gets a buffer of its own beside its clock pins, and
# a macro more than 30 um from the leaf buffer that drives the net a second one beside that leaf
# buffer, which carries the long wire.
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_index 0
# By instance name: the objects' own handles sort by memory address, which named the buffers in
# another order in each of two clean builds of one commit.
foreach inst_name [lsort -unique [lmap iterm [dict keys $macro_clock_pins] {[$iterm getInst] getName}]] {
  set inst [$block findInst $inst_name]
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
  set driver_x $pin_x
  set driver_y $pin_y
  foreach leaf_iterm [$leaf_net getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      lassign [$leaf_iterm getAvgXY] found driver_x driver_y
    }
  }
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > 30000} {
    set trunk [odb::dbInst_create $block $trunk_buffer macro_trunk_buffer_$macro_index]
    set trunk_net [odb::dbNet_create $block macro_trunk_$macro_index]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $leaf_net
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation [expr {$driver_x + 1000}] [expr {$driver_y - $driver_y % 270}]
    $trunk setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk_net
  } else {
    [$buffer findITerm A] connect $leaf_net
  }
  [$buffer findITerm Y] connect $net
  # Macros with their pins on the west edge face R0, mirrored ones face east
  set offset [expr {[$inst getOrient] eq "MY" ? 3000 : -3000 - [$macro_buffer getWidth]}]
  $buffer setLocation [expr {$pin_x + $offset}] [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  incr macro_index
}

# CLOCK ROOT BUFFERS
# The port driver can't carry the wire to the tree root in the core, whose input then slewed at
# 250 ps, so each clock gets a strong buffer beside its pin. The wire from there to the tree's
# root buffer in the middle of the core slewed at 94 ps, so it gets a repeater every 40 um or so,
# placed from the root back towards the pin. (The resizer's repair_clock_nets also buffers long
# leaf nets, which clocked some accumulator registers 60 ps late, so it is not used.)
set root_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach port {clk cfg_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2000.0 + 3.0}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $port_x $port_y] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
  set driver [[$block findBTerm $port] getNet]
  foreach iterm [$driver getITerms] {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
  set loads [lmap iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / 1000.0}]
    set sum_y [expr {$sum_y + $y / 1000.0}]
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  set length [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
  set repeaters [expr {int($length / 40.0)}]
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set x [expr {$port_x + $fraction * ($load_x - $port_x)}]
    set y [expr {$port_y + $fraction * ($load_y - $port_y)}]
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -net [$root_net getName] -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list $x $y] -buffer_name ${port}_repeater_$index -net_name ${port}_repeater_$index
    # The new buffer is now the root net's only load, and the next repeater goes in front of it
    set loads [lmap iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
  }
  puts [format "%s: %.1f um from the pin buffer to the tree root, %d repeaters" $port $length $repeaters]
}
foreach net [$block getNets] {
  if {[string match *_repeater_* [$net getName]] || [string match *_root* [$net getName]]} {
    $net setSigType CLOCK
  }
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

# SKEW BALANCING
# The tree builder balances the registers behind clock gates against the free-running ones only
# coarsely: in the first trees the free-running registers of the register tree (clk_regs) were
# clocked 45 to 75 ps ahead of the mean of 364 ps at SS, and port registers among them. Each leaf
# buffer whose registers are clocked more than 20 ps ahead of their clock's mean gets a buffer in
# front of it, one a round, until none is.
proc register_arrivals {} {
  set leaves [dict create]
  set all [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set clock [get_property $clocks full_name]
    dict lappend all $clock $arrival
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict lappend leaves [get_property $driver full_name] [list $clock $arrival]
    }
  }
  return [list $all $leaves]
}
set balance_cell BUFx4f_ASAP7_75t_SL
set balance_index 0
for {set round 1} {$round <= 8} {incr round} {
  lassign [register_arrivals] all leaves
  set means [dict create]
  dict for {clock arrivals} $all {
    dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set inserted 0
  dict for {driver entries} $leaves {
    if {![regexp {^(.*)/Y$} $driver -> driver_inst]} continue
    set master [get_property [get_cells $driver_inst] ref_name]
    if {![string match BUF* $master]} continue
    set clock [lindex $entries 0 0]
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set leaf_mean [expr {$sum / [llength $entries]}]
    if {$leaf_mean >= [dict get $means $clock] - 20.0} continue
    set inst [sta::sta_to_db_inst [get_cells $driver_inst]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $driver_inst/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_balance_$balance_index -net_name clock_balance_$balance_index
    # The new net takes a number after the given name, so it is found from the leaf buffer
    [[$inst findITerm A] getNet] setSigType CLOCK
    incr balance_index
    incr inserted
  }
  puts "skew balancing round $round: $inserted buffers"
  if {$inserted == 0} break
  estimate_parasitics -placement
}

write_slack_table $reports_dir/4_1_tree.txt
report_design_area
write_db $flow_dir/4_1_tree.odb
