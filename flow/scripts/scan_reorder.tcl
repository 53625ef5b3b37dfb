# SCAN ORDER ON THE BUILT TREE
# The chains were stitched in a serpentine over the placed flops, blind to the clock tree, so most
# scan hops joined flops under different clock gates whose clocks arrive up to 60 ps apart, and
# 6,530 of the 7,531 hold cells of route-1 sat on scan hops. Once the tree is built the chains are
# stitched again, in the same number and lengths: the flops are grouped by the clock gate above
# them and then by the leaf net that clocks them, and each group is walked as a serpentine, so that
# nearly every hop joins two flops on one leaf net.

set block [ord::get_db_block]

# CLOCK GATE AND LEAF OF EACH FLOP
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Keys are sorted in bands of 20 rows, alternately by rising and falling x
proc serpentine_keys {entries} {
  set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int($y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -int($x) : int($x)}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc tree_order {flops} {
  set gate_of_net [dict create]
  set groups [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {![dict exists $gate_of_net $leaf]} {
      dict set gate_of_net $leaf [gate_above $net]
    }
    dict lappend groups [dict get $gate_of_net $leaf] $leaf $inst
  }
  set gate_entries {}
  dict for {gate members} $groups {
    set leaves [dict create]
    foreach {leaf inst} $members {
      dict lappend leaves $leaf $inst
    }
    set leaf_entries {}
    dict for {leaf insts} $leaves {
      set flop_entries [lmap inst $insts {
        lassign [$inst getLocation] x y
        list $x $y $inst
      }]
      lappend leaf_entries [concat [centre $insts] [list [serpentine_keys $flop_entries]]]
    }
    set ordered [concat {*}[serpentine_keys $leaf_entries]]
    lappend gate_entries [concat [centre $ordered] [list $ordered]]
  }
  return [concat {*}[serpentine_keys $gate_entries]]
}

# CHAIN ENDS
# The net that feeds each chain's first scan input, and the pin that takes its last output (the
# port, or the input of a buffer in front of it)
proc chain_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no scan input found behind $port"
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Only buffers that serve the port alone are taken over. Where a net on the way back also feeds
# logic, the pin on that net is the one rewired: taking the flop's own placement buffer, which also
# fed a result queue mux, changed the next state of u_result_queue.result_data[17] (sign-off's
# equiv check on the first release 1.2 build, runs/tree-2.rst).
proc chain_output_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pin $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      error "$port has no driver"
    }
    if {[$driver findITerm QN] ne "NULL" || [sink_count $net] > 1} {
      return $pin
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "$port is driven through [$driver getName], neither a flop nor a buffer"
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

# DOMAINS
set domain_of [dict create]
set domains [dict create]
foreach clock {clk cfg_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain_of [$inst getName] $clock
      dict lappend domains $clock $inst
    }
  }
}

source flow/scripts/scan_domains.tcl

# RESTITCHING
set core_chains 8
set input_nets {}
set output_pins {}
for {set index 0} {$index <= $core_chains} {incr index} {
  lappend input_nets [chain_input_net scan_in\[$index\]]
  lappend output_pins [chain_output_pin scan_out\[$index\]]
}

set old_nets [dict create]
foreach inst [concat [dict get $domains clk] [dict get $domains cfg_clk]] {
  set scan_input [$inst findITerm SI]
  dict set old_nets [[$scan_input getNet] getName] 1
  $scan_input disconnect
}

set core_order [tree_order [dict get $domains clk]]
set length [expr {int(ceil([llength $core_order] / double($core_chains)))}]
set report [open $reports_dir/scan_chains.txt w]
for {set index 0} {$index <= $core_chains} {incr index} {
  if {$index < $core_chains} {
    set clock clk
    set chain [lrange $core_order [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  } else {
    set clock cfg_clk
    set chain [tree_order [dict get $domains cfg_clk]]
  }
  set chain [safe_end $chain $clock]

  set from [lindex $input_nets $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $from
    set output [$inst findITerm QN]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $from
    }
  }
  set end [lindex $output_pins $index]
  $end disconnect
  $end connect $from

  puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [exec cat $reports_dir/scan_chains.txt]

# Placement buffers that drove only scan inputs now drive nothing
set removed 0
dict for {name unused} $old_nets {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [llength [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    set driver [driver_inst $net]
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
puts "scan order: [llength $core_order] clk flops and [llength [dict get $domains cfg_clk]] cfg_clk flops restitched, $removed unloaded buffers removed"
