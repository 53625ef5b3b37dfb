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
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Those of the routing stage. Extraction in this session would drop the router's patches from the
# database that is written below (a first trial lost 21 M2 shapes between the database and the GDS).
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_route.spef
}

# CLOCK SLEW
# Every input pin on a clock net, read at SS and FF. This stage adds no clock buffer, so a pin over
# 60 ps stops it, and the tree stage has to fix it.
proc check_clock_slew {block} {
  set worst {0.0 0.0}
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set vertex [lindex [[get_pins $name] vertices] 0]
      # The STA gives the slew of one corner alone only as text
      set slews {}
      foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        lappend slews [expr {max([$vertex slew_scenes_string rise $scene max 0 3],
                                 [$vertex slew_scenes_string fall $scene max 0 3])}]
      }
      set worst [lmap slew $slews previous $worst {expr {max($slew, $previous)}}]
      if {[tcl::mathfunc::max {*}$slews] > 60.0} {
        lappend over [list $name {*}$slews]
      }
    }
  }
  puts [format "clock slew on extracted wires: worst %.1f ps at SS, %.1f ps at FF" {*}$worst]
  if {[llength $over] > 0} {
    set over [lsort -real -decreasing -index 1 $over]
    set lines [lmap entry [lrange $over 0 9] {
      format "  %s: %.1f ps at SS, %.1f ps at FF" {*}$entry
    }]
    error "clock pins over 60 ps, to be fixed in the tree stage: [llength $over]\n[join $lines \n]"
  }
}
check_clock_slew $block

set report $reports_dir/5_2_eco_before.txt
write_slack_table $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# RULE CHECK
# After an incremental route the router's own markers describe its work tiles, not the database
# (runs/eco-drc-1.rst), so the stage runs the rule check on the whole block before and after the
# ECO. The routed block already reads 200 to 300 end-of-line and spacing markers there, which the
# sign-off checks pass, so the ECO may add no marker to them, and no short.
proc rule_check {name} {
  upvar #0 reports_dir reports_dir
  set report $reports_dir/5_2_eco_rules_$name.rpt
  drt::check_drc -output_file $report -marker_name eco_$name
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  set counts [dict create all 0 Short 0]
  set markers [dict create]
  foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    set type [string trim $type]
    dict incr counts all
    dict incr counts $type
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
    set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]
    dict set markers [list $type $layer {*}$box] $nets
  }
  if {[dict get $counts all] != [regexp -all {violation type:} $text]} {
    error "unparsed markers in $report"
  }
  puts "rule check $name: $counts"
  return [list $counts $markers]
}
lassign [rule_check before] before_counts before_markers

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The global routes stay in place, so the repairs see global-route wires for what they change
global_route -start_incremental

# Both repairs pass over clock nets anyway. Marking them dont-touch makes sure that neither puts a
# buffer on the tree, and the mark comes off again before the database is written.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

repair_design
repair_timing -setup -setup_margin 25 -verbose
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $hold_cells
foreach net $clock_nets {
  $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose

# WIRES TO REDO
# Every net with a pin on a cell that comes within margin of one of the boxes loses its wires
proc remove_wires_near {block boxes margin} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] + $margin < $x0 || $x1 + $margin < [$box xMin]
          || [$box yMax] + $margin < $y0 || $y1 + $margin < [$box yMin]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Only the nets of the changed cells lose their wires. Clearing those of every cell within 2 um as
# well (2,534 nets for 38 changed cells in signoff-10) left new rule-check markers on 4 of the
# nets so routed; a cell beside a changed one that loses its pin access (DRT-1231) gets the wider
# rip-up of the detailed route below.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed_boxes [box_of [$inst getBBox]]
  }
}
set touched [remove_wires_near $block $changed_boxes -1]
puts "ECO: [llength $changed_boxes] cells added, resized or moved; $touched nets to route again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
# The router can still stop on a pin with no access point (DRT-1231), a few minutes in. The pins
# were untouched scan-enable inputs on nets that the ECO cleared, at cells whose other nets kept
# their wires. Every net of that pin's cell then loses its wires too, so that the router chooses
# the cell's access points afresh, and the route runs again. A pin that fails again takes every net
# within 10 um, and then 20 um. Clearing 10 um at the first failure (1,575 and 1,706 nets in
# signoff-13) left 35 new rule-check markers, and three rounds later still 19 (runs/tree-2.rst).
proc route_again {} {
  upvar #0 block block flow_dir flow_dir reports_dir reports_dir pin_failures pin_failures
  set log $flow_dir/logs/5_2_eco.log
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set log_start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route -output_drc $reports_dir/5_2_eco_drc.rpt -droute_end_iter 30 \
                   -verbose 1} message]} {
      return
    }
    puts "detailed route attempt $attempt: $message"
    # The router names the pin only in its log
    set pins {}
    if {[file exists $log]} {
      set channel [open $log]
      seek $channel $log_start
      set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $channel]]
      close $channel
    }
    if {[llength $pins] == 0 || $attempt == 6} {
      error "detailed route failed: $message"
    }
    foreach {match inst_name pin_name} $pins {
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      dict incr pin_failures $inst_name/$pin_name
      set failures [dict get $pin_failures $inst_name/$pin_name]
      if {$failures > 3} {
        error "detailed route failed: $inst_name/$pin_name without access after three rip-ups"
      }
      # A margin of -1 takes only the cells that the pin overlaps: its own
      set distance [expr {$failures == 1 ? -1 : 10000 << ($failures - 2)}]
      set nets [remove_wires_near $block [list [box_of [$iterm getBBox]]] $distance]
      puts [format "%s/%s without access: %d nets %s to route again" $inst_name $pin_name $nets \
        [expr {$failures == 1 ? "of its cell" : "within [expr {$distance / 1000}] um"}]]
    }
  }
}
set pin_failures [dict create]
route_again

# RULE CHECK AFTER THE ROUTE
# The ECO may leave no marker that the check before it did not find, and no short. Each round
# routes again only the nets of the added markers: a route of 2,534 nets left 15 new markers, one
# of 464 nets 3 and one of 241 nets 5, all of them on wires that the round had routed
# (runs/tree-2.rst). A marker that is still there in the next round also takes the nets of every
# cell within 2 um of it. After five rounds the stage fails.
set previous_added [dict create]
for {set round 1} {1} {incr round} {
  lassign [rule_check after_$round] after_counts after_markers
  set added [dict filter $after_markers script {key nets} {
    expr {![dict exists $before_markers $key]}
  }]
  puts "rule check after the ECO, round $round: [dict size $added] markers added"
  if {[dict get $after_counts Short] == 0 && [dict size $added] == 0} break
  if {$round == 5} {
    error "the ECO left [dict size $added] markers that were not there before it:\n[join [dict keys $added] \n]"
  }
  set boxes {}
  set rerouted [dict create]
  dict for {key nets} $added {
    if {[dict exists $previous_added $key] || [llength $nets] == 0} {
      lappend boxes [lrange $key 2 5]
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted $name 1
      }
    }
  }
  set near [expr {[llength $boxes] > 0 ? [remove_wires_near $block $boxes 2000] : 0}]
  puts "[dict size $rerouted] nets of the added markers and $near nets near repeated ones to route again"
  set previous_added $added
  route_again
}

# Written before extraction, which drops the router's patches. The database takes the stage's
# name only once every check below has passed, so that make never takes a failed ECO as done.
write_db $flow_dir/5_2_eco_unchecked.odb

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
check_clock_slew $block

file rename -force $flow_dir/5_2_eco_unchecked.odb $flow_dir/5_2_eco.odb
