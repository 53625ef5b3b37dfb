# CLOCK TREE CHECK
# One corner and one mode per session, so that no other corner's delays mix in. Reads the final
# database with its extracted parasitics and the mode's constraints, then:
#   - the slew at every pin of each clock tree (buffer, inverter and clock gate inputs, and the
#     clock pins of flops and macros), against the 60 ps limit on clock paths;
#   - a clock arrival at every flop and macro clock pin, in both modes;
#   - the insertion delay (least and greatest clock latency) and the skew of each clock over every
#     sink, against the clock budgets of the specification (doc/plan.rst, Clock trees), judged at
#     SS in both modes and reported at TT and FF;
#   - in the shift mode, that every scan hop is timed: the count of flop scan inputs with no hold
#     check, and the worst hold path into a scan input.
# Environment: CHECK_DB, CHECK_SPEF, CHECK_CORNER (SS, TT or FF), CHECK_MODE (func or shift),
# CHECK_REPORT. Exits 1 on any miss, and on anything that can't be read.
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)

# CLOCK BUDGETS, in ps (doc/plan.rst). The slew limit is the one that constraints/clocks.tcl sets
# on clock paths, at every corner; insertion delay and skew are judged at SS, in both modes.
set slew_limit 60.0
set budgets [dict create \
  clk     {insertion_max 400.0 skew_max 100.0} \
  cfg_clk {insertion_max 400.0 skew_max 100.0}]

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

# LIBRARIES
source scripts/corner_liberty.tcl
read_corner_liberty $platform $corner

# DESIGN, CONSTRAINTS AND PARASITICS
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/ksip_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

note "clock check, corner $corner, mode $mode"

# CLOCK TREE WALK
# From each clock port through buffers, inverters and clock gates (their CLK pin), every input pin
# on the way is a tree pin; flops and macros are sinks.
set block [ord::get_db_block]
foreach port {clk cfg_clk} {
  set worst_slew 0.0
  set worst_pin ""
  set pins 0
  set over 0
  set net [[$block findBTerm $port] getNet]
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      # A clock gate's enables are data, not clock
      if {[regexp {^ICG} $master] && $pin_name ne "CLK"} continue
      set name "[$inst getName]/$pin_name"
      set found [get_pins -quiet $name]
      if {[llength $found] != 1} {
        miss "no timing pin for $name"
        continue
      }
      set slew [get_property $found slew_max]
      if {$slew eq ""} {
        miss "no slew at $name"
        continue
      }
      incr pins
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
      if {$slew > $slew_limit} {
        incr over
        if {$over <= 20} {
          miss [format "%s slew %.1f ps at %s, above %.0f ps" $port $slew $name $slew_limit]
        }
      }
      if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$pins == 0} {
    miss "$port: no clock tree pins found"
  }
  note [format "%-8s %6d tree and sink pins, worst slew %.1f ps at %s, %d over %.0f ps" \
    $port $pins $worst_slew $worst_pin $over $slew_limit]
}

# INSERTION DELAY AND SKEW
# The least and greatest latency of the rising clock edge at the clock pins of each clock's flops
# and macros. Clock gates are left out: they sit inside the tree, ahead of their own registers.
set sinks [dict create]
set unreached 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    miss "[get_full_name $pin] is reached by [llength $clocks] clocks"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    miss "no clock arrival at [get_full_name $pin]"
    continue
  }
  if {$arrival < -1e20} {
    incr unreached
    if {$unreached <= 20} {
      miss "no clock edge reaches [get_full_name $pin]"
    }
    continue
  }
  dict lappend sinks [get_full_name $clocks] [list $arrival [get_full_name $pin]]
}
note "$unreached register clock pins have no clock arrival in this mode"
foreach clock {clk cfg_clk} {
  if {![dict exists $sinks $clock]} {
    miss "$clock reaches no flop or macro"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set skew [expr {$high - $low}]
  note [format "%-8s %6d sinks, insertion %.1f ps at %s to %.1f ps at %s, skew %.1f ps" \
    $clock [llength $sorted] $low $low_pin $high $high_pin $skew]
  if {$corner eq "SS"} {
    set budget [dict get $budgets $clock]
    if {$high > [dict get $budget insertion_max]} {
      miss [format "%s insertion %.1f ps above %.0f ps" $clock $high [dict get $budget insertion_max]]
    }
    if {$skew > [dict get $budget skew_max]} {
      miss [format "%s skew %.1f ps above %.0f ps" $clock $skew [dict get $budget skew_max]]
    }
  }
}

# SCAN HOPS
# In the shift mode every scan flop takes its scan input, so each hop from one flop to the next
# must have a hold check. Setup and hold are judged by the sign-off run; this counts the scan
# inputs that have none and reports the worst hold path into one.
if {$mode eq "shift"} {
  set scan_inputs 0
  set untimed 0
  set worst_hold ""
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    incr scan_inputs
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e20} {
      incr untimed
      if {$untimed <= 20} {
        miss "the scan input [get_full_name $pin] has no hold check"
      }
      continue
    }
    if {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
      set worst_pin [get_full_name $pin]
      set worst_object $pin
    }
  }
  if {$scan_inputs == 0} {
    miss "no flop scan inputs found"
  }
  note [format "scan hops: %d flop scan inputs, %d with no hold check" $scan_inputs $untimed]
  if {$worst_pin ne ""} {
    note [format "worst hold slack into a scan input: %.1f ps at %s" $worst_hold $worst_pin]
    sta::redirect_string_begin
    report_checks -path_delay min -to $worst_object -format full_clock_expanded
    set path_report [sta::redirect_string_end]
    foreach line [split $path_report "\n"] { note $line }
  }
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
