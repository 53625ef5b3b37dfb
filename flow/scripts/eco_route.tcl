# RULE CHECK
# The whole block, before and after an ECO, marker by marker: after an incremental route the
# router's own markers describe its work tiles, not the database (runs/eco-drc-1.rst)
proc rule_check {stage name} {
  upvar #0 reports_dir reports_dir
  set report $reports_dir/${stage}_rules_$name.rpt
  drt::check_drc -output_file $report -marker_name ${stage}_$name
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

# WIRES
# Nets with a pin on a cell that comes within margin of one of the boxes; a margin of -1 takes only
# the cells that a box overlaps
proc nets_near {block boxes margin} {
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
  return $nets
}

proc remove_wires_near {block boxes margin} {
  upvar #0 rerouted_neighbours rerouted_neighbours
  set nets [nets_near $block $boxes $margin]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted_neighbours $name 1
  }
  return [dict size $nets]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# DETAILED ROUTE
# The router can stop on a pin with no access point (DRT-1231), a few minutes in. The nets of that
# pin's cell then lose their wires, so that the router chooses the cell's access points afresh; a
# pin that fails again takes every net within 10 um, and then 20 um.
proc route_again {stage} {
  upvar #0 block block flow_dir flow_dir reports_dir reports_dir pin_failures pin_failures
  set log $flow_dir/logs/$stage.log
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set log_start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter 30 \
                   -verbose 1} message]} {
      return
    }
    puts "detailed route attempt $attempt: $message"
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
      set distance [expr {$failures == 1 ? -1 : 10000 << ($failures - 2)}]
      set nets [remove_wires_near $block [list [box_of [$iterm getBBox]]] $distance]
      puts [format "%s/%s without access: %d nets %s to route again" $inst_name $pin_name $nets \
        [expr {$failures == 1 ? "of its cell" : "within [expr {$distance / 1000}] um"}]]
    }
  }
}

# RULE CHECK AFTER THE ROUTE
# No marker that the check before did not find, and no short. Each round routes again the nets of
# the added markers, and a marker still there in the next round also takes the nets of every cell
# within 2 um of it. After five rounds the stage fails.
proc route_until_clean {stage before_markers} {
  upvar #0 block block rerouted_neighbours rerouted_neighbours
  set previous_added [dict create]
  for {set round 1} {1} {incr round} {
    lassign [rule_check $stage after_$round] after_counts after_markers
    set added [dict filter $after_markers script {key nets} {
      expr {![dict exists $before_markers $key]}
    }]
    puts "rule check after the ECO, round $round: [dict size $added] markers added"
    if {[dict get $after_counts Short] == 0 && [dict size $added] == 0} return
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
          dict set rerouted_neighbours $name 1
        }
      }
    }
    set near [expr {[llength $boxes] > 0 ? [remove_wires_near $block $boxes 2000] : 0}]
    puts "[dict size $rerouted] nets of the added markers and $near nets near repeated ones to route again"
    set previous_added $added
    route_again $stage
  }
}
