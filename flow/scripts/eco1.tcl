# FUNCTIONAL ECO 1 ON THE RELEASE 1.2 DATABASE
# Adds RESULT_STALL_COUNT, its event flop and clock gate, and the new read leg and ID version to a
# copy of the release 1.2 final database. Start cells keep their places and masters; only the new
# cells are placed, and only the nets whose pins changed are routed again.
set ::clock_tree_built 1
set design_input $::env(ECO_START)
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
source flow/scripts/eco_route.tcl
source $::env(ECO_PATCH)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.35
set db [ord::get_db]
set block [ord::get_db_block]
set stage 5_2_eco

foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $::env(ECO_START)].spef
}
write_slack_table $reports_dir/${stage}_start.txt

# START CELLS
# Fill goes, so that the new cells find free sites; the finishing stage fills again
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
lassign [rule_check $stage before] before_counts before_markers
global_route -start_incremental

# PATCH
# References to the start database are resolved before anything changes: an old net by name, or
# the net on a start cell's pin
proc start_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: start cell $name not found"
  }
  return $inst
}
proc resolve {reference} {
  upvar #0 new_nets new_nets block block
  lassign $reference kind name pin
  switch $kind {
    old {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "ECO: start net $name not found" }
      return $net
    }
    pin {
      set net [[[start_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "ECO: $name/$pin is not connected" }
      return $net
    }
    new {
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} { error "ECO: new net $name exists already" }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
  }
  error "ECO: unknown reference $reference"
}

set new_nets [dict create]
set resolved [dict create]
foreach entry $eco_patch {
  lassign $entry kind name master pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] ne "clock"} {
      dict set resolved $name $pin [resolve $reference]
    }
  }
}

# Clock pins: the gate joins the node that clocks u_gate_stall, and the counter flops the gate's
# own tree built below. The event flop is a port register, and release 1.2 left 0.2 ps of the
# port-register mean's window at SS, so it joins the earliest free-running leaf among the flops
# within 20 um of credit_return, beside which it captures result_ready.
set stall_gate [start_inst u_regs.u_gate_stall.u_icg]
set gate_clock_net [[$stall_gate findITerm CLK] getNet]
set credit_flop [start_inst {u_datapath.u_result_queue.credit_return$_SDFF_PP0_}]
set event_leaf ""
lassign [$credit_flop getLocation] credit_x credit_y
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $credit_x) + abs($y - $credit_y) > $reach} continue
  set leaf [[$inst findITerm CLK] getNet]
  set driver [lindex [lmap iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { $iterm getInst } else continue
  }] 0]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$event_leaf eq "" || $arrival < $event_arrival} {
    set event_leaf $leaf
    set event_arrival $arrival
  }
}
puts [format "ECO: event flop on leaf %s, %.1f ps at SS" [$event_leaf getName] $event_arrival]
set stall_flop [start_inst {u_regs.stall_count\[0\]$_SDFF_PP0_}]
set counter_scan_enable [[$stall_flop findITerm SE] getNet]
set event_scan_enable [[$credit_flop findITerm SE] getNet]

# New cells start LVT; plain flops become scan flops of the same drive
proc eco_master {name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|SL)$} $name -> drive]} {
    set name SDFH${drive}_ASAP7_75t_L
  }
  regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "ECO: no master $name" }
  return $master
}

set added {}
set counter_flops {}
set event_flop ""
set gate ""
foreach entry $eco_patch {
  lassign $entry kind name master pins
  if {$kind eq "rewire"} {
    set inst [start_inst $name]
    dict for {pin net} [dict get $resolved $name] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    continue
  }
  if {[$block findInst $name] ne "NULL"} { error "ECO: cell $name exists already" }
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend added $inst
  dict for {pin net} [dict get $resolved $name] {
    [$inst findITerm $pin] connect $net
  }
  if {[string match u_regs.result_stall_count* $name]} {
    lappend counter_flops $inst
    [$inst findITerm SE] connect $counter_scan_enable
  } elseif {[string match *result_stall\$* $name]} {
    set event_flop $inst
    [$inst findITerm CLK] connect $event_leaf
    [$inst findITerm SE] connect $event_scan_enable
  } elseif {[string match *u_gate_result_stall.u_icg $name]} {
    set gate $inst
    [$inst findITerm CLK] connect $gate_clock_net
  }
}
if {[llength $counter_flops] != 32 || $event_flop eq "" || $gate eq ""} {
  error "ECO: the patch lacks the counter, its event flop or its clock gate"
}

# FANOUT
# Repair may not buffer a net with a pin on a start cell, so a start net that gains more than four
# new loads (the inverted reset of the counter and the counter's scan enable) hands them to a
# buffer of its own, whose net repair is free to buffer further
set fanout_index 0
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $added_names [[$iterm getInst] getName]]} { set iterm } else continue
  }]
  if {[llength $loads] <= 4} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco1_fanout_$fanout_index]
  set buffered [odb::dbNet_create $block eco1_net_fanout_$fanout_index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend added $buffer
  puts "ECO: [llength $loads] new loads of [$net getName] behind [$buffer getName]"
  incr fanout_index
}
global_connect
puts "ECO: [llength $added] cells from the patch, [dict size $new_nets] new nets"

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to over nets of up to eight pins,
# and the legalizer then finds free sites with every start cell locked. Wider nets (resets, scan
# enables, clock leaves) would pull a cell away from its logic: the stall event's AND gate, drawn
# to the reset's fanout buffer, put 122 ps on the result_ready path through the start NOR gate
# that it loads, and setup fell to +16.5 ps.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
proc relax {cells} {
  set position [dict create]
  foreach inst $cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[$other isPlaced]} {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set anchor [lmap axis {0 1} {
    expr {[tcl::mathop::+ {*}[lmap p [dict values $position] {lindex $p $axis}]] / [dict size $position]}
  }]
  foreach inst $cells {
    if {![dict exists $position $inst]} { dict set position $inst $anchor }
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach other [neighbours $inst] {
        if {[dict exists $position $other]} {
          lassign [dict get $position $other] x y
        } elseif {[$other isPlaced]} {
          lassign [$other getLocation] x y
        } else continue
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] > 0} {
        dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach inst $cells {
    $inst setLocation {*}[lmap value [dict get $position $inst] {expr {int($value)}}]
    $inst setPlacementStatus PLACED
  }
}

proc legalize {} {
  upvar #0 start_cells start_cells block block
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
relax $added
legalize

# CLOCK TREE OF THE NEW GATE
# The leaves of the tree under u_gate_stall, copied: one leaf buffer for each of its leaves, each
# taking a quarter of the counter flops by place. The gate drives them without the root buffer that
# u_gate_stall has, since with it the counter flops were the latest clk sinks, 357.8 ps at SS
# against the 360 ps allowed. An ICGx2 then gave the leaves 84 ps of slew and the flops 367.8 ps;
# an ICGx5 gives 42 ps and 351.2 ps, which u_gate_stall's flops read too. A larger gate loads the
# node that it shares with u_gate_stall and makes u_gate_stall's flops later than 360 ps.
# New cells start LVT, so the leaves are not u_gate_stall's SLVT BUFx16f: an LVT BUFx16f puts the
# counter flops at up to 357.5 ps at SS, and an LVT BUFx6f, which loads the gate less, at up to
# 348.7 ps with 19 ps of slew at the flops (both read with the first ECO's parasitics).
set stall_root [lindex [lmap iterm [[[$stall_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} { $iterm getInst } else continue
}] 0]
set stall_leaves [lmap iterm [[[$stall_root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    $iterm getInst
  } else continue
}]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
$gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
set gate_net [[$gate findITerm GCLK] getNet]
set clock_cells {}

set by_x [lsort -integer -index 1 [lmap inst $counter_flops {list $inst [lindex [$inst getLocation] 0]}]]
set groups {}
set half [expr {[llength $by_x] / 2}]
foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
  set by_y [lsort -integer -index 1 [lmap entry $side {
    set inst [lindex $entry 0]
    list $inst [lindex [$inst getLocation] 1]
  }]]
  set quarter [expr {[llength $by_y] / 2}]
  lappend groups [lmap entry [lrange $by_y 0 [expr {$quarter - 1}]] {lindex $entry 0}]
  lappend groups [lmap entry [lrange $by_y $quarter end] {lindex $entry 0}]
}
if {[llength $stall_leaves] != [llength $groups]} {
  error "ECO: u_gate_stall has [llength $stall_leaves] leaves, the copy [llength $groups]"
}
set index 0
foreach group $groups {
  set leaf [odb::dbInst_create $block $leaf_master eco1_clkbuf_leaf_${index}_result_stall_clk]
  set leaf_net [odb::dbNet_create $block eco1_clknet_leaf_${index}_result_stall_clk]
  [$leaf findITerm A] connect $gate_net
  [$leaf findITerm Y] connect $leaf_net
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf_net
  }
  set xs [lmap flop $group {lindex [$flop getLocation] 0}]
  set ys [lmap flop $group {lindex [$flop getLocation] 1}]
  $leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $leaf setPlacementStatus PLACED
  lappend added $leaf
  lappend clock_cells $leaf
  incr index
}
# The gate sits beside u_gate_stall, so that the node they share gains little wire
$gate setLocation {*}[$stall_gate getLocation]
foreach net [list $gate_net {*}[lmap leaf $clock_cells {[$leaf findITerm Y] getNet}]] {
  $net setSigType CLOCK
}
global_connect
legalize

# SCAN
# The counter flops form one serpentine, entered and left at the one hop of a clk chain nearest to
# them. The event flop joins a hop between two flops of its own leaf.
set cfg_flops [dict create]
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_flops [[sta::sta_to_db_inst $cell] getName] 1
}
proc scan_source {net} {
  # The flop whose QN reaches this net through buffers, or "" at a scan input port
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}
proc distance {inst x y} {
  lassign [$inst getLocation] px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}
proc nearest_hop {x y flops} {
  upvar #0 cfg_flops cfg_flops
  set best {}
  foreach to $flops {
    if {[dict exists $cfg_flops [$to getName]]} continue
    set from [scan_source [[$to findITerm SI] getNet]]
    if {$from eq ""} continue
    set cost [expr {[distance $from $x $y] + [distance $to $x $y]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $from $to]
    }
  }
  return [lrange $best 1 2]
}
# A hop between two gates' trees gets a hold delay cell on the way in and out, where release 1.1
# needed 0.76 a hop; repair may size them, but not buffer a net with a pin on a start cell
proc hold_cell {name net near} {
  upvar #0 added added block block
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block eco1_net_$name]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  lappend added $cell
  return $output
}
proc insert_chain {to chain {hold ""}} {
  set into [$to findITerm SI]
  set from_net [$into getNet]
  if {$hold ne ""} {
    set from_net [hold_cell ${hold}_in $from_net [lindex $chain 0]]
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $from_net
    set from_net [[$inst findITerm QN] getNet]
  }
  if {$hold ne ""} {
    set from_net [hold_cell ${hold}_out $from_net $to]
  }
  $into disconnect
  $into connect $from_net
}

set start_flops [lmap inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set inst
  } else continue
}]
set xs [lmap flop $counter_flops {lindex [$flop getLocation] 0}]
set ys [lmap flop $counter_flops {lindex [$flop getLocation] 1}]
set centre_x [expr {[tcl::mathop::+ {*}$xs] / 32}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / 32}]
lassign [nearest_hop $centre_x $centre_y $start_flops] hop_from hop_to
# Serpentine in rows of the counter's own flops, starting from the end nearest the hop
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set keyed [lmap flop $counter_flops {
  lassign [$flop getLocation] x y
  set row [expr {$y / $row_height}]
  list $row [expr {$row % 2 ? -$x : $x}] $flop
}]
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
if {[distance [lindex $order end] {*}[$hop_from getLocation]] < [distance [lindex $order 0] {*}[$hop_from getLocation]]} {
  set order [lreverse $order]
}
insert_chain $hop_to $order eco1_scan_hold
puts "ECO scan: counter flops between [$hop_from getName] and [$hop_to getName]"

set leaf_flops [lmap iterm [$event_leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $event_flop && [string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue
}]
set leaf_set [dict create]
foreach inst $leaf_flops { dict set leaf_set [$inst getName] 1 }
set event_hop {}
lassign [$event_flop getLocation] event_x event_y
foreach to $leaf_flops {
  set from [scan_source [[$to findITerm SI] getNet]]
  if {$from eq "" || ![dict exists $leaf_set [$from getName]]} continue
  set cost [expr {[distance $from $event_x $event_y] + [distance $to $event_x $event_y]}]
  if {$event_hop eq "" || $cost < [lindex $event_hop 0]} {
    set event_hop [list $cost $from $to]
  }
}
if {$event_hop eq ""} {
  error "ECO: no scan hop between two flops of [$event_leaf getName]"
}
insert_chain [lindex $event_hop 2] [list $event_flop]
puts "ECO scan: event flop between [[lindex $event_hop 1] getName] and [[lindex $event_hop 2] getName]"

global_connect
legalize

# CHAIN TABLE
# Traced from each scan output back to its scan input, with the chain's inversion
set channel [open $reports_dir/scan_chains.txt w]
for {set index 0} {$index <= 8} {incr index} {
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  set flops {}
  set inversions 0
  set clock clk
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $driver
      incr inversions
      if {[dict exists $cfg_flops [$driver getName]]} { set clock cfg_clk }
      set net [[$driver findITerm SI] getNet]
    } else {
      if {[string match INV* $master]} { incr inversions }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[$block findBTerm scan_in\[$index\]] ne "NULL" && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] scan_in\[$index\]] < 0} {
    error "ECO: chain $index does not start at scan_in\[$index\]"
  }
  puts $channel [format "chain %d %-8s %5d flops  first %s  last %s  inverts %s" $index $clock \
    [llength $flops] [[lindex $flops end] getName] [[lindex $flops 0] getName] \
    [expr {$inversions % 2 ? "yes" : "no"}]]
}
close $channel
puts [exec cat $reports_dir/scan_chains.txt]

# REPAIR
# Start cells keep their masters, and repair may not buffer a net with a pin on a start cell (the
# resizer stops on a load it may not touch, RSZ-3006), so the repairs size the new cells and buffer
# only nets between new cells. Pin swaps and cloning would reconnect pins on held nets (ODB-0372),
# so setup repair leaves them out. Only the start nets have extracted parasitics, and the new ones
# would be timed with none (the counter's carry chain then passed here and read -198 ps once
# routed), so every net is estimated from placement. The estimate read the chain 33 ps better than
# the routed wires (+45.7 against +12.7 ps), so setup is repaired to a margin of 80 ps.
set new_set [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set new_set [$inst getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} continue
  set free [expr {[$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0}]
  foreach iterm [$net getITerms] {
    if {!$free} break
    if {![dict exists $new_set [[$iterm getInst] getName]]} {
      set free 0
    }
  }
  if {!$free} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design

# Setup repair works worst endpoint first and stops at one that it can't improve, and on estimated
# wires some start paths read below the margin (+50.0 ps at an accumulator sum bit), though
# sign-off read them at +32 ps. Those endpoints are left out of setup repair, the read leg's
# core_rdata inputs aside.
set start_endpoints {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {!([regexp {^(SDFH|ICG)} $master] || [$inst isBlock]) || [string match *core_rdata* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![regexp {^(CLK|clk)$} $pin] && [$iterm getNet] ne "NULL"
        && [$iterm getSigType] ne "CLOCK"} {
      lappend start_endpoints [get_pins "[$inst getName]/$pin"]
    }
  }
}
set_false_path -setup -to $start_endpoints
set_false_path -setup -to [all_outputs]
repair_timing -setup -setup_margin 80 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
unset_path_exceptions -setup -to $start_endpoints
unset_path_exceptions -setup -to [all_outputs]
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_cells
foreach object $held {
  $object setDoNotTouch 0
}
legalize

# WIRES TO REDO
# Every net with a pin on a new cell, and every net whose pins changed, loses its wires
set changed_boxes {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend new_cells $name
    lappend changed_boxes [box_of [$inst getBBox]]
  } elseif {[lrange [dict get $start_cells $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "ECO: start cell $name was moved or resized"
  }
}
set patch_nets [nets_near $block $changed_boxes -1]
dict for {name net} $patch_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $reports_dir/eco1_cells.txt w]
puts $channel [join [lsort $new_cells] \n]
close $channel
set channel [open $reports_dir/eco1_nets.txt w]
puts $channel [join [lsort [dict keys $patch_nets]] \n]
close $channel
puts "ECO: [llength $new_cells] cells added, [dict size $patch_nets] nets of the patch to route"
global_route -end_incremental
global_connect

# DETAILED ROUTE
set pin_failures [dict create]
set rerouted_neighbours [dict create]
route_again $stage
route_until_clean $stage $before_markers
set channel [open $reports_dir/eco1_neighbours.txt w]
puts $channel [join [lsort [lmap name [dict keys $rerouted_neighbours] {
  if {[dict exists $patch_nets $name]} continue
  set name
}]] \n]
close $channel

write_db $flow_dir/${stage}_unchecked.odb

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/${stage}.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/${stage}.spef
}
set report $reports_dir/${stage}_timing.txt
write_slack_table $report
report_checks -scenes ss -path_delay max -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
file rename -force $flow_dir/${stage}_unchecked.odb $flow_dir/${stage}.odb
