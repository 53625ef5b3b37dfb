# CLOCK DRIVER SLEW CHECK
# One corner and one mode per session, as scripts/clock_check.tcl. That check reads the slew at the
# input pins of each clock tree; this one reads it at the pins that drive the tree's nets: the clock
# port and the outputs of the tree's buffers, inverters and clock gates. Both hold the 60 ps that
# the constraints set on clock paths (set_max_transition -clock_path), at every corner.
# Environment: CHECK_DB, CHECK_SPEF, CHECK_CORNER (SS, TT or FF), CHECK_MODE (func or shift),
# CHECK_REPORT. Exits 1 on any pin over the limit, and on anything that can't be read.
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)

# The limit on clock paths of constraints/ksip_func.sdc and ksip_shift.sdc, in ps
set slew_limit 60.0

set misses 0
set lines {}
proc note {text} {
  upvar #0 lines lines
  lappend lines $text
  puts $text
}
proc miss {text} {
  upvar #0 misses misses
  note "MISS: $text"
  incr misses
}

source scripts/corner_liberty.tcl
read_corner_liberty $platform $corner
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/ksip_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

note "clock driver check, corner $corner, mode $mode"

# The slew at one timing pin or port, or a miss
proc driver_slew {object name} {
  if {[llength $object] != 1} {
    miss "no timing pin for $name"
    return ""
  }
  set slew [get_property $object slew_max]
  if {$slew eq ""} {
    miss "no slew at $name"
  }
  return $slew
}

# TREE WALK
# From each clock port through buffers, inverters and clock gates (their CLK pin); each net on the
# way has one driver, the port or a tree cell's output.
set block [ord::get_db_block]
foreach port {clk cfg_clk} {
  set worst_slew 0.0
  set worst_pin ""
  set drivers 0
  set over 0
  set root [[$block findBTerm $port] getNet]
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set found {}
    if {$net eq $root} {
      lappend found [list [get_ports $port] $port]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set name "[$inst getName]/$pin_name"
        lappend found [list [get_pins -quiet $name] $name]
        continue
      }
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} $master]} continue
      # A clock gate's enables are data, not clock
      if {[regexp {^ICG} $master] && $pin_name ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength $found] != 1} {
      miss "[$net getName] has [llength $found] drivers"
    }
    foreach driver $found {
      lassign $driver object name
      set slew [driver_slew $object $name]
      if {$slew eq ""} continue
      incr drivers
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
      if {$slew > $slew_limit} {
        incr over
        if {$over <= 20} {
          miss [format "%s slew %.1f ps at the driver %s, above %.0f ps" $port $slew $name $slew_limit]
        }
      }
    }
  }
  if {$drivers == 0} {
    miss "$port: no clock tree drivers found"
  }
  note [format "%-8s %6d driver pins, worst slew %.1f ps at %s, %d over %.0f ps" \
    $port $drivers $worst_slew $worst_pin $over $slew_limit]
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
if {$misses > 0} {
  puts $channel "FAIL: $misses misses"
} else {
  puts $channel "PASS"
}
close $channel
if {$misses > 0} {
  puts "FAIL: $misses misses"
  exit 1
}
puts "PASS"
