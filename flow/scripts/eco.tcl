# ECO ON THE ROUTED DATABASE
# Repairs what the extracted wires show and the estimates did not: slew, capacitance and fanout
# misses (in the first routed database, 87 pins from 320 to 353 ps against the 320 ps limit, behind
# two high-fanout buffers), then setup and hold. Only the nets whose cells were added, resized or
# moved lose their wires, and the router routes them again.
set ::clock_tree_built 1
set design_input $::env(FLOW_DIR)/5_route.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.35

# EXTRACTED PARASITICS
# Those of the routing stage. Extraction in this session would drop the router's patches from the
# database that is written below (a first trial lost 21 M2 shapes between the database and the GDS).
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_route.spef
}
set report $reports_dir/5_2_eco_before.txt
write_slack_table $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CELLS BEFORE THE ECO
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The global routes stay in place, so the repairs see global-route wires for what they change
global_route -start_incremental

# CLOCK SLEW ON EXTRACTED WIRES
# repair_design leaves clock nets alone, and the tree stage holds them under 55 ps on estimated
# wires only. Extracted, the 16 leaves of one clock gate's subtree read up to 60.9 ps at SS behind a
# BUFx16f (signoff-5), against the 60 ps limit. A clock net whose loads slew above 55 ps here gets a
# driver one size stronger. Where the driver is already the strongest buffer, the wire is what
# slews (a BUFx24 net reached 63.2 ps over 80 um to one far load): the loads more than 50 um from
# the driver go, in groups of loads within 30 um of each other, behind a BUFx16f repeater halfway
# between the driver and the group. Copies of the driver among the far loads, fed from its input,
# only moved the long wire up one level, where it read 78.8 ps (runs/signoff-7.rst). A net driven by
# anything else is reported and left to the clock check.
set stronger [dict create BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24]
set clock_swaps {}
set clock_long {}
set clock_worst [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= 55.0} continue
  dict set clock_worst [$net getName] $worst
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF[^_]*)_(ASAP7_75t_.*)$} $master -> size suffix] && [dict exists $stronger $size]} {
      lappend clock_swaps [list $inst [dict get $stronger $size]_$suffix]
      puts [format "clock net %s: %.1f ps, %s made %s" [$net getName] $worst [$inst getName] \
        [dict get $stronger $size]_$suffix]
    } elseif {[regexp {^BUFx24_} $master]} {
      lappend clock_long [list $net $inst]
    } else {
      puts [format "clock net %s: %.1f ps, driver %s (%s) left as it is" [$net getName] $worst \
        [$inst getName] $master]
    }
  }
}
foreach entry $clock_swaps {
  lassign $entry inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "clock slew on extracted wires: [llength $clock_swaps] drivers made stronger"

set repeater_index 0
set repeated_nets {}
foreach entry $clock_long {
  lassign $entry net driver
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  regexp {_(ASAP7_75t_.*)$} [[$driver getMaster] getName] -> suffix
  set repeater_master [[ord::get_db] findMaster BUFx16f_$suffix]
  # Far loads in the order of the net's pins, each joining the first group whose first load lies
  # within 30 um
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 50000} continue
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= 30000} {
        lset groups $i [concat [lindex $groups $i] [list [list $x $y $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y $iterm]]
    }
  }
  if {[llength $groups] == 0} {
    puts [format "clock net %s: %.1f ps behind %s, no load beyond 50 um, left as it is" \
      [$net getName] [dict get $clock_worst [$net getName]] [$driver getName]]
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($sum_x / [llength $group] + $driver_x) / 2}]
    set y [expr {($sum_y / [llength $group] + $driver_y) / 2}]
    set repeater [odb::dbInst_create $block $repeater_master clock_repeater_$repeater_index]
    # A net may not share its instance's name: Yosys refuses such a netlist
    set repeater_net [odb::dbNet_create $block clock_repeater_net_$repeater_index]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $repeater_net
    }
    $repeater setLocation $x [expr {$y - $y % 270}]
    $repeater setPlacementStatus PLACED
    puts [format "clock net %s: %.1f ps behind %s, %d far loads behind a repeater at (%.1f, %.1f)" \
      [$net getName] [dict get $clock_worst [$net getName]] [$driver getName] [llength $group] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    lappend repeated_nets $net
    incr repeater_index
  }
}
puts "clock slew on extracted wires: $repeater_index repeaters for far loads"

repair_design
repair_timing -setup -verbose
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# WIRES TO REDO
# Every net of a cell that is new, has another master or has moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A net whose far loads went behind a repeater keeps wires to pins it no longer has
foreach net $repeated_nets {
  dict set touched [$net getName] $net
}
# The cells beside a changed one can lose their pin access points (DRT-1231 in a first trial, on
# an untouched flop's SE pin), so every net of a cell within 2 um of a changed cell is routed again
# as well.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed_boxes [$inst getBBox]
  }
}
set margin 2000
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach changed_box $changed_boxes {
    if {[$box xMax] + $margin < [$changed_box xMin] || [$changed_box xMax] + $margin < [$box xMin]
        || [$box yMax] + $margin < [$changed_box yMin] || [$changed_box yMax] + $margin < [$box yMin]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    break
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells added, resized or moved; [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
# The router can stop on a pin with no access point (DRT-1231) on a net that the ECO did not
# touch, next to a changed cell. Every net of that pin's cell then loses its wires as well and the
# route is run again, up to five times.
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports_dir/5_2_eco_drc.rpt -droute_end_iter 30 \
                 -verbose 1} message]} {
    break
  }
  puts "detailed route attempt $attempt: $message"
  set log [exec tail -n 400 $::env(FLOW_DIR)/logs/5_2_eco.log]
  set pins [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $log]
  if {[llength $pins] == 0 || $attempt == 5} {
    error "detailed route failed: $message"
  }
  foreach {match inst_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        puts "wires removed from [$net getName] beside $inst_name"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
write_db $flow_dir/5_2_eco.odb

set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts "router violations: $markers"

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_2_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_2_eco.spef
}
set report $reports_dir/5_2_eco_timing.txt
write_slack_table $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
