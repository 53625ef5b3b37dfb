# CLOCK TREE OF THE START DATABASE
# Every buffer, inverter and gate of both clock trees, walked from the clock ports: its depth below
# the port, its height above the sinks (a leaf buffer is 1), the chain of cells above it and the
# count of flop and macro clock pins below it. A cell that drives no sink and no tree cell (the
# tree builder's loads) has height 0.
read_db $::env(ECO2_START)
set block [ord::get_db_block]

proc tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      lappend found $inst
    }
  }
  return $found
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Depth first; returns the height and the sink count of the cell
proc walk {inst depth chain} {
  global rows
  set net [output_net $inst]
  set height 0
  set sinks 0
  if {$net ne "NULL"} {
    set sinks [sink_count $net]
    if {$sinks > 0} {
      set height 1
    }
    foreach child [tree_cells $net] {
      lassign [walk $child [expr {$depth + 1}] [concat $chain [list [$inst getName]]]] child_height child_sinks
      set height [expr {max($height, $child_height + 1)}]
      incr sinks $child_sinks
    }
  }
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $depth $height [join $chain ,] $sinks]
  return [list $height $sinks]
}

set rows {}
foreach port {clk cfg_clk} {
  foreach inst [tree_cells [$block findNet $port]] {
    walk $inst 0 $port
  }
}

set channel [open $::env(ECO2_TREE) w]
puts $channel "# instance\tmaster\tdepth\theight\tchain\tsinks"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "clock tree: [llength $rows] cells written to $::env(ECO2_TREE)"
