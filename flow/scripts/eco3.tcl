# REPAIR ECO 3 ON THE RELEASE 1.4 DATABASE
# Lengthens the core reset synchronizer, gives the register front end its own synchronizer of rst_n
# and its new next-state logic, and mends the sweep_active term, on a copy of the release 1.4 final
# database. Start cells keep their places and masters; the patch's cells are placed, the logic that
# it replaces is removed, and only the nets whose pins changed are routed again.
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
set cfg_flops [dict create]
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# A start cell by name
proc start_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: start cell $name not found"
  }
  return $inst
}

# RULE CHECK OF THE START DATABASE
# The router keeps the design that it reads at its first command and follows later edits by cell
# and net name.
lassign [rule_check $stage before] before_counts before_markers
global_route -start_incremental

# PATCH
# References to the start database are resolved before anything changes: an old net by name, or
# the net on a start cell's pin
proc resolve {reference} {
  upvar #0 new_nets new_nets block block
  lassign $reference kind name pin
  switch $kind {
    old {
      # A port bit's net is named without the escapes of a Verilog escaped name
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\\[ \[ \\\] \]} $name]]
      }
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

# The patch's cells start RVT, as release 1.4 left most of the block; plain flops become scan
# flops of the same drive
proc eco_master {name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|SL|R)$} $name -> drive]} {
    set name SDFH${drive}_ASAP7_75t_L
  }
  regsub {_ASAP7_75t_(L|SL)$} $name _ASAP7_75t_R name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "ECO: no master $name" }
  return $master
}

set added {}
set new_flops {}
set rewired {}
set bared_nets [dict create]
foreach entry $eco_patch {
  lassign $entry kind name master pins
  if {$kind eq "rewire"} {
    set inst [start_inst $name]
    dict for {pin net} [dict get $resolved $name] {
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      dict set bared_nets [$old_net getName] $old_net
      $iterm disconnect
      $iterm connect $net
      lappend rewired $iterm
      puts "ECO: $name/$pin from [$old_net getName] to [$net getName]"
    }
    continue
  }
  if {[$block findInst $name] ne "NULL"} { error "ECO: cell $name exists already" }
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend added $inst
  dict for {pin net} [dict get $resolved $name] {
    [$inst findITerm $pin] connect $net
  }
  if {$kind eq "register"} {
    lappend new_flops [list $inst [lindex [dict get $pins CLK] 1]]
  }
}

# REPLACED LOGIC
# A start cell that the rewiring left with no load is removed, and so in turn are the cells that
# fed only it
set removed {}
set pending [dict keys $bared_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "" || [$driver isBlock]} continue
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || ![dict exists $start_cells [$driver getName]]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    dict unset bared_nets [$net getName]
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set bared_nets $input [$block findNet $input]
    lappend pending $input
  }
}
puts "ECO: [llength $removed] start cells of the replaced logic removed"

# FANOUT
# Repair may not buffer a net with a pin on a start cell, so a start net that gains more than four
# new loads hands them to a buffer of its own, whose net repair is free to buffer further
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
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco3_fanout_$fanout_index]
  set buffered [odb::dbNet_create $block eco3_net_fanout_$fanout_index]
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
puts "ECO: [llength $added] cells from the patch, [dict size $new_nets] new nets, [llength $rewired] pins rewired"

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to over nets of up to eight pins,
# and the legalizer then finds free sites with every start cell locked. Wider nets (resets, scan
# enables) would pull a cell away from its logic.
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
proc mean_place {inst position} {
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
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc relax {cells} {
  set position [dict create]
  foreach inst $cells {
    set place [mean_place $inst {}]
    if {$place ne ""} {
      dict set position $inst $place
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
      set place [mean_place $inst $position]
      if {$place ne ""} {
        dict set position $inst $place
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

# CLOCK AND SCAN ENABLE
# A new flop joins the leaf of the nearest start flop that its clock reaches through buffers only,
# so no clock gate lies above it, and takes that flop's scan enable
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc free_running {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc distance {inst x y} {
  lassign [$inst getLocation] px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}
set start_flops [lmap inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set inst
  } else continue
}]
set free_flops [dict create clk {} cfg_clk {}]
foreach flop $start_flops {
  set leaf [[$flop findITerm CLK] getNet]
  if {[free_running $leaf]} {
    dict lappend free_flops [expr {[dict exists $cfg_flops [$flop getName]] ? "cfg_clk" : "clk"}] $flop
  }
}
set groups [dict create]
foreach entry $new_flops {
  lassign $entry flop clock
  if {![dict exists $free_flops $clock]} { error "ECO: [$flop getName] has clock $clock, not a port clock" }
  lassign [$flop getLocation] x y
  set nearest ""
  foreach other [dict get $free_flops $clock] {
    set cost [distance $other $x $y]
    if {$nearest eq "" || $cost < $best} {
      set nearest $other
      set best $cost
    }
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  dict lappend groups $clock $flop
  puts "ECO: [$flop getName] on the leaf of [$nearest getName]"
}

# SCAN
# The new flops of each clock form one serpentine, entered and left at the hop of a chain of that
# clock nearest to them
proc scan_source {net} {
  # The flop whose QN reaches this net through buffers, or "" at a scan input port
  while {1} {
    set driver [leaf_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}
proc trace_chains {} {
  upvar #0 block block
  set chains {}
  for {set index 0} {$index <= 8} {incr index} {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    set flops {}
    set inversions 0
    while {1} {
      set driver [leaf_driver $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $driver
        incr inversions
        set net [[$driver findITerm SI] getNet]
      } else {
        if {[string match INV* $master]} { incr inversions }
        set net [[$driver findITerm A] getNet]
      }
    }
    if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] scan_in\[$index\]] < 0} {
      error "ECO: chain $index does not start at scan_in\[$index\]"
    }
    lappend chains $index $flops $inversions
  }
  return $chains
}
# Chains are held to 1,100 flops, so a hop is taken only in a chain with room for the new flops
set chain_length [dict create]
foreach {index flops inversions} [trace_chains] {
  foreach flop $flops {
    dict set chain_length [$flop getName] [llength $flops]
  }
}
proc nearest_hop {x y flops count} {
  upvar #0 chain_length chain_length
  set best {}
  foreach to $flops {
    if {[dict get $chain_length [$to getName]] + $count > 1100} continue
    set from [scan_source [[$to findITerm SI] getNet]]
    if {$from eq ""} continue
    set cost [expr {[distance $from $x $y] + [distance $to $x $y]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $from $to]
    }
  }
  return [lrange $best 1 2]
}
# A serpentine is entered through one hold delay cell and left through two, so that each hop
# between it and the start flops has a net between new cells, which hold repair may buffer. Repair
# may not buffer a net with a pin on a start cell, and in the stage's first trial a hold miss of
# 58 ps stayed on the hop from the cfg_clk serpentine into its start flop.
proc hold_cell {name net near} {
  upvar #0 added added block block
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block eco3_net_$name]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  lappend added $cell
  return $output
}
proc insert_chain {to chain name} {
  set into [$to findITerm SI]
  set from_net [hold_cell ${name}_in [$into getNet] [lindex $chain 0]]
  foreach inst $chain {
    [$inst findITerm SI] connect $from_net
    set from_net [[$inst findITerm QN] getNet]
  }
  set from_net [hold_cell ${name}_out [hold_cell ${name}_last $from_net [lindex $chain end]] $to]
  $into disconnect
  $into connect $from_net
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {clock flops} $groups {
  set domain [lmap flop $start_flops {
    if {[dict exists $cfg_flops [$flop getName]] == ($clock eq "cfg_clk")} { set flop } else continue
  }]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [$flop getLocation] 0}]] / [llength $flops]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [$flop getLocation] 1}]] / [llength $flops]}]
  lassign [nearest_hop $centre_x $centre_y $domain [llength $flops]] hop_from hop_to
  set keyed [lmap flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $row_height}]
    list $row [expr {$row % 2 ? -$x : $x}] $flop
  }]
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  if {[distance [lindex $order end] {*}[$hop_from getLocation]] < [distance [lindex $order 0] {*}[$hop_from getLocation]]} {
    set order [lreverse $order]
  }
  insert_chain $hop_to $order eco3_scan_hold_$clock
  puts "ECO scan: [llength $order] $clock flops between [$hop_from getName] and [$hop_to getName]"
}
global_connect
legalize

# CHAIN TABLE
# Traced from each scan output back to its scan input, with the chain's inversion
set channel [open $reports_dir/scan_chains.txt w]
foreach {index flops inversions} [trace_chains] {
  set clock clk
  foreach flop $flops {
    if {[dict exists $cfg_flops [$flop getName]]} { set clock cfg_clk }
  }
  puts $channel [format "chain %d %-8s %5d flops  first %s  last %s  inverts %s" $index $clock \
    [llength $flops] [[lindex $flops end] getName] [[lindex $flops 0] getName] \
    [expr {$inversions % 2 ? "yes" : "no"}]]
}
close $channel
puts [exec cat $reports_dir/scan_chains.txt]

# REPAIR
# Start cells keep their masters, and repair may not buffer a net with a pin on a start cell, so
# the repairs size the new cells and buffer only nets between new cells. Pin swaps and cloning would
# reconnect pins on held nets, so setup repair leaves them out. Every net is estimated from
# placement, since only the start nets have extracted parasitics; the estimate can read a new path
# 33 ps better than its routed wires (release 1.3), so setup is repaired to a margin of 80 ps on
# the new cells' paths and the rewired pins only.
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

set rewired_pins [dict create]
foreach iterm $rewired {
  dict set rewired_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set start_endpoints {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {!([regexp {^(SDFH|ICG)} $master] || [$inst isBlock])} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![regexp {^(CLK|clk)$} $pin] && [$iterm getNet] ne "NULL"
        && [$iterm getSigType] ne "CLOCK" && ![dict exists $rewired_pins [$inst getName]/$pin]} {
      lappend start_endpoints [get_pins "[$inst getName]/$pin"]
    }
  }
}
set_false_path -setup -to $start_endpoints
set_false_path -setup -to [all_outputs]
repair_timing -setup -setup_margin 80 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
unset_path_exceptions -setup -to $start_endpoints
unset_path_exceptions -setup -to [all_outputs]
# The rewired pins' paths lost the start database's hold buffers with the logic that they replace,
# so for hold repair the net into each rewired pin is free when a new cell drives it, and so is the
# register that the pin belongs to. Hold repair only inserts buffers, and the stage stops below if a
# start cell was resized or moved.
set released {}
foreach iterm $rewired {
  set net [$iterm getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [dict exists $new_set [[$pin getInst] getName]]} {
      foreach object [list $net [$iterm getInst]] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend released $object
        }
      }
    }
  }
}
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_cells
foreach object $released {
  $object setDoNotTouch 1
}
foreach object $held {
  $object setDoNotTouch 0
}
legalize

# WIRES TO REDO
# Every net with a pin on a new cell, every net that lost or gained a rewired pin, and every net
# that lost a removed cell's pin loses its wires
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
foreach iterm $rewired {
  dict set patch_nets [[$iterm getNet] getName] [$iterm getNet]
}
dict for {name net} $bared_nets {
  dict set patch_nets $name $net
}
dict for {name net} $patch_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $reports_dir/eco3_cells.txt w]
puts $channel [join [lsort $new_cells] \n]
close $channel
set channel [open $reports_dir/eco3_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
set channel [open $reports_dir/eco3_nets.txt w]
puts $channel [join [lsort [dict keys $patch_nets]] \n]
close $channel
puts "ECO: [llength $new_cells] cells added, [llength $removed] removed, [dict size $patch_nets] nets of the patch to route"
global_route -end_incremental
global_connect

# DETAILED ROUTE
set pin_failures [dict create]
set rerouted_neighbours [dict create]
route_again $stage
route_until_clean $stage $before_markers
set channel [open $reports_dir/eco3_neighbours.txt w]
puts $channel [join [lsort [lmap name [dict keys $rerouted_neighbours] {
  if {[dict exists $patch_nets $name]} continue
  set name
}]] \n]
close $channel

# The patch's cells start RVT, so no recovery follows, and the stage writes the database that the
# clock driver stage (flow/scripts/clock_drivers.tcl) reads with this extraction. It is written
# before extraction, which rewrites every net's wire without the router's patch shapes, and is
# renamed once the timing report is written.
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
