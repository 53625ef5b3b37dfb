# FLOPS AND LOGIC TO RVT
# A session on the final clock tree, in the functional mode at SS and FF. Flops and logic cells
# go from LVT to RVT, and SLVT logic to RVT, in the order of leakage saved per picosecond of delay
# added (the kit's SS figures, flow/scripts/vt_costs.py). An SLVT cell that cannot take RVT tries
# LVT in a second pass. A batch is kept while the worst setup slack at SS stays at the guard, the
# worst hold slack at SS and FF at its floor, and no slew, capacitance or fanout miss is added.
# Cells on the paths that fail are put back one group at a time; a batch that still fails is
# split in halves. Writes the swaps kept, and the refused ones with the check that refused them.
source flow/scripts/vt_swap.tcl
source flow/scripts/slack_table.tcl
set reports_dir $::env(FLOW_DIR)/reports
open_eco_session $::env(ECO2_DB) $::env(ECO2_SPEF) func {SS FF}
set costs [read_costs $::env(ECO2_COSTS)]
set setup_guard $::env(ECO2_SETUP_GUARD)
set hold_floor [expr {min($::env(ECO2_HOLD_GUARD), [worst_slack ss min], [worst_slack ff min])}]
set base_misses [limit_misses]
write_slack_table $reports_dir/eco2_recover_before.txt
puts [format "guards: setup %.1f ps at SS, hold %.1f ps at SS and FF, limit misses %s" \
  $setup_guard $hold_floor $base_misses]

# SLACK AND COST
# The worst setup slack through a cell is the least over its pins other than the clock
proc cell_slack {name} {
  set worst inf
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_property $pin is_clock]} continue
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc swap_cost {from to} {
  upvar #0 costs costs
  if {![dict exists $costs $from] || ![dict exists $costs $to]} {
    return {}
  }
  lassign [dict get $costs $from] leakage_from delay_from
  lassign [dict get $costs $to] leakage_to delay_to
  set saved [expr {$leakage_from - $leakage_to}]
  set added [expr {max($delay_to - $delay_from, 0.5)}]
  return [list $saved $added]
}

# CHECKS
# Slack first, for each round of a batch; the limit counts walk every pin, so they are counted once
# the slack holds
proc slack_failures {} {
  upvar #0 setup_guard setup_guard hold_floor hold_floor
  set failed {}
  if {[worst_slack ss max] < $setup_guard} {
    lappend failed setup
  }
  if {[worst_slack ss min] < $hold_floor || [worst_slack ff min] < $hold_floor} {
    lappend failed hold
  }
  return $failed
}

proc limit_failures {} {
  upvar #0 base_misses base_misses
  set failed {}
  dict for {limit count} [limit_misses] {
    if {$count > [dict get $base_misses $limit]} {
      lappend failed $limit
    }
  }
  return $failed
}

# Instances of the batch on the setup paths below the guard and on the hold paths below the floor
proc blamed {batch failed} {
  upvar #0 setup_guard setup_guard hold_floor hold_floor
  set found [dict create]
  foreach {check kind bound} [list max setup $setup_guard min hold $hold_floor] {
    if {$kind ni $failed} continue
    set members [dict create]
    foreach entry $batch {
      dict set members [lindex $entry 1] $kind
    }
    set ends [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $bound]
    set found [dict merge $found [path_instances $ends $members]]
  }
  return $found
}

proc swap_entries {batch undo} {
  apply_swaps [lmap entry $batch {lrange $entry 1 4}] $undo
}

# BATCHES
set kept {}
set refused {}
proc refuse {entries cause} {
  upvar #0 refused refused
  foreach entry $entries {
    set row [lrange $entry 1 5]
    lappend row $cause
    lappend refused $row
  }
}

# The cells of a batch on failing paths go back, for up to four rounds. A batch whose failure names
# none of its cells, or that adds a limit miss, is split in halves down to four cells.
proc run_batch {batch} {
  upvar #0 kept kept
  swap_entries $batch 0
  set failed {}
  for {set round 0} {$round < 4} {incr round} {
    set failed [slack_failures]
    if {[llength $failed] == 0} break
    set blame [blamed $batch $failed]
    if {[dict size $blame] == 0} break
    set back {}
    set rest {}
    foreach entry $batch {
      if {[dict exists $blame [lindex $entry 1]]} {
        lappend back $entry
        refuse [list $entry] [dict get $blame [lindex $entry 1]]
      } else {
        lappend rest $entry
      }
    }
    swap_entries $back 1
    set batch $rest
  }
  if {[llength $failed] == 0} {
    set failed [limit_failures]
    if {[llength $failed] == 0} {
      lappend kept {*}$batch
      return
    }
  }
  swap_entries $batch 1
  if {[llength $batch] <= 4} {
    refuse $batch [join $failed +]
    return
  }
  set half [expr {[llength $batch] / 2}]
  run_batch [lrange $batch 0 [expr {$half - 1}]]
  run_batch [lrange $batch $half end]
}

# One pass: candidates in order of leakage saved per ps added, in batches, each cell's slack read
# again just before its batch
proc run_pass {pass entries batch_size} {
  upvar #0 kept kept refused refused setup_guard setup_guard
  set entries [lsort -real -decreasing -index 0 $entries]
  set kept_before [llength $kept]
  set refused_before [llength $refused]
  for {set start 0} {$start < [llength $entries]} {incr start $batch_size} {
    set batch {}
    foreach entry [lrange $entries $start [expr {$start + $batch_size - 1}]] {
      set added [lindex $entry 6]
      # The late derate of the constraints applies to the added delay too
      if {[cell_slack [lindex $entry 1]] - 1.05 * $added < $setup_guard} {
        refuse [list $entry] "setup estimate"
      } else {
        lappend batch $entry
      }
    }
    if {[llength $batch] > 0} {
      run_batch $batch
    }
    puts [format "%-14s %6d of %6d candidates: %6d kept, %6d refused" $pass \
      [expr {min($start + $batch_size, [llength $entries])}] [llength $entries] \
      [expr {[llength $kept] - $kept_before}] [expr {[llength $refused] - $refused_before}]]
    flush stdout
  }
  puts [format "%-14s %6d candidates, %6d kept, %6d refused; setup %.1f ps at SS, hold %.1f ps at FF" \
    $pass [llength $entries] [expr {[llength $kept] - $kept_before}] \
    [expr {[llength $refused] - $refused_before}] [worst_slack ss max] [worst_slack ff min]]
}

# CANDIDATES
# Entry: ratio, instance, class, from, to, pass, added delay
set entries {}
foreach inst [[ord::get_db_block] getInsts] {
  set class [cell_class $inst]
  if {$class ni {flop logic}} continue
  set from [[$inst getMaster] getName]
  if {[flavour $from] eq "R"} continue
  set to [twin $from R]
  set cost [swap_cost $from $to]
  if {[llength $cost] == 0 || [[ord::get_db] findMaster $to] eq "NULL"} continue
  lassign $cost saved added
  if {$saved <= 0} continue
  lappend entries [list [expr {$saved / $added}] [$inst getName] $class $from $to to_rvt $added]
}
puts "candidates for RVT: [llength $entries]"
run_pass to_rvt $entries 500

# SLVT cells that kept their flavour try LVT
set entries {}
foreach entry $refused {
  lassign $entry name class from to pass
  if {$pass ne "to_rvt" || [flavour $from] ne "SL"} continue
  set to [twin $from L]
  set cost [swap_cost $from $to]
  if {[llength $cost] == 0 || [[ord::get_db] findMaster $to] eq "NULL"} continue
  lassign $cost saved added
  lappend entries [list [expr {$saved / $added}] $name $class $from $to slvt_to_lvt $added]
}
puts "SLVT cells for LVT: [llength $entries]"
run_pass slvt_to_lvt $entries 250

# RESULT
write_slack_table $reports_dir/eco2_recover_after.txt
write_swaps $::env(ECO2_KEPT) [lmap entry $kept {lrange $entry 1 5}]
set channel [open $::env(ECO2_REFUSED) w]
puts $channel "# instance\tclass\tfrom\tto\tpass\tcheck"
foreach entry $refused {
  puts $channel [join $entry \t]
}
close $channel
puts "flops and logic: [llength $kept] swaps kept, [llength $refused] refused"
