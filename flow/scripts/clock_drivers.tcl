# CLOCK DRIVER STAGE
# Holds every pin that drives a clock net (the outputs of the tree's buffers, inverters and clock
# gates, walked from the clock ports) to the 60 ps that the sign-off constraints set on clock paths
# (set_max_transition -clock_path), on a routed database with its extracted parasitics at SS and
# FF. The flow's own constraints (constraints/ksip_flow.sdc) set no such limit, so this session reads
# the functional mode's. A cell whose output is over the limit takes its SLVT twin, which has the
# same footprint, pins and place, so no wire changes and the router does not run. The cells so
# changed are listed in DRIVERS_REPORT; the stage stops if a driver is still over the limit after
# the swap, or if one over it has no faster twin.
# Environment: FLOW_DIR, DRIVERS_START (routed database), DRIVERS_SPEF (its extraction),
# DRIVERS_OUT (the database written), DRIVERS_REPORT.
set ::clock_tree_built 1
set design_input $::env(DRIVERS_START)
set constraints constraints/ksip_func.sdc
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(DRIVERS_SPEF)
}

# clock_driver_slews BLOCK: a list of {instance pin slew} for every tree cell's output, slew in ps,
# the greatest over both corners
proc clock_driver_slews {block} {
  set drivers {}
  set seen [dict create]
  set nets [lmap port {clk cfg_clk} { [$block findBTerm $port] getNet }]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {$slew eq ""} {
          error "clock drivers: no slew at $name"
        }
        lappend drivers [list [$inst getName] $name $slew]
        continue
      }
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} $master]} continue
      # A clock gate's enables are data, not clock
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $drivers
}

proc repair_clock_drivers {block report {limit 60.0}} {
  set db [ord::get_db]
  set lines {}
  foreach driver [clock_driver_slews $block] {
    lassign $driver inst_name pin slew
    if {$slew <= $limit} continue
    set inst [$block findInst $inst_name]
    set from [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $from {_ASAP7_75t_SL} to]} {
      error "clock drivers: $pin at [format %.1f $slew] ps, and $from has no faster twin"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
      error "clock drivers: no master $to"
    }
    $inst swapMaster $master
    lappend lines [list $inst_name $from $to [format %.1f $slew]]
  }
  # The slews again, on the same wires with the new masters
  set over {}
  set worst 0.0
  foreach driver [clock_driver_slews $block] {
    lassign $driver inst_name pin slew
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over "$pin [format %.1f $slew] ps"
    }
    foreach line $lines {
      if {[lindex $line 0] eq $inst_name} {
        lset lines [lsearch -exact -index 0 $lines $inst_name] end+1 [format %.1f $slew]
      }
    }
  }
  set channel [open $report w]
  puts $channel "# instance\tfrom\tto\tslew before (ps)\tslew after (ps)"
  foreach line $lines {
    puts $channel [join $line \t]
  }
  close $channel
  puts [format "clock drivers: %d swapped to SLVT, worst driver slew now %.1f ps" [llength $lines] $worst]
  if {[llength $over] > 0} {
    error "clock drivers still over [format %.0f $limit] ps: [join $over {; }]"
  }
}

# Slack at both corners before and after the swap, and OpenSTA's own limit check after it
set report [file rootname $::env(DRIVERS_REPORT)]
write_slack_table ${report}_slack_before.txt
repair_clock_drivers [ord::get_db_block] $::env(DRIVERS_REPORT)
set report ${report}_slack_after.txt
write_slack_table $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_db $::env(DRIVERS_OUT)
