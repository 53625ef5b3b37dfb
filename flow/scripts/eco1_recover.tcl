# LEAKAGE RECOVERY OF THE ECO'S CELLS
# The start cells keep the flavours that release 1.2 gave them. The ECO's logic cells move to RVT
# by setup slack, one at a time from the most slack down, where every setup, hold, slew and
# capacitance check stays as it was. Clock cells and flops keep their flavour.
set ::clock_tree_built 1
set design_input $::env(FLOW_DIR)/5_2_eco.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]

# Least setup slack, in ps, that a swap may leave at SS. Release 1.2's recovery keeps 25 ps; at that
# guard the counter's carry chain read +25.6 ps at sign-off, so the ECO's cells keep 30.
set setup_guard 30.0

foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_2_eco.spef
}
write_slack_table $reports_dir/5_recover_before.txt

set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $reports_dir/eco1_cells.txt]
set names [split [string trim [read $channel]] \n]
close $channel

set candidates {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO cell $name is not in the database"
  }
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} continue
  set clocked 0
  set slack inf
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
      set clocked 1
      break
    }
    if {[$iterm isOutputSignal]} {
      set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
  }
  set twin [$db findMaster ${stem}R]
  if {$clocked || $slack eq "inf" || $twin eq "NULL"} continue
  lappend candidates [list $slack $inst [$master getName] ${stem}R]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

proc worst {corner check} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
}
set base_setup [expr {min([worst ss max], $setup_guard)}]
set base_hold [expr {min([worst ff min], [worst ss min], 0.0)}]
set base_slew [sta::max_slew_violation_count]
set base_cap [sta::max_capacitance_violation_count]

# A plain master swap keeps the extracted parasitics of every net
set swapped 0
foreach entry $candidates {
  lassign $entry slack inst from to
  $inst swapMaster [$db findMaster $to]
  if {[worst ss max] < $base_setup || [worst ff min] < $base_hold || [worst ss min] < $base_hold
      || [sta::max_slew_violation_count] > $base_slew
      || [sta::max_capacitance_violation_count] > $base_cap} {
    $inst swapMaster [$db findMaster $from]
  } else {
    incr swapped
  }
}
set report $reports_dir/5_recover_vt.txt
set channel [open $report w]
puts $channel [format "ECO cells: %d logic candidates, %d moved to RVT" [llength $candidates] $swapped]
close $channel
puts [exec cat $report]
write_slack_table $reports_dir/5_recover_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/5_recover_timing.txt
write_db $flow_dir/5_recover.odb
