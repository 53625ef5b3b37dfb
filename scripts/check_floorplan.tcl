set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc miss {text} {
  upvar #0 misses misses
  puts "MISS: $text"
  incr misses
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / $dbu}]
}

set macros [lmap inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set inst
}]

# OUTLINE AND UTILIZATION
# The die is 2:1 with the long edge south, and cells, taps and macros fill 54 to 70% of the core
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 2 * $die_height) > 0.06} {
  miss [format "die %.3f x %.3f um is not 2:1" $die_width $die_height]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 54.0 || $utilization > 70.0} {
  miss [format "utilization %.1f%% is outside 54 to 70%%" $utilization]
}

# MACROS
# Banks upright against the north edge, pin edges facing the channel of their pair, component 0
# in the west; key FIFOs east of that pair with pins facing east
proc macro_at {master path} {
  upvar #0 macros macros
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
      return $inst
    }
  }
  miss "no $master at $path"
  return ""
}
set banks {}
foreach component {0 1} {
  foreach parity {even odd} {
    dict set banks $component $parity [macro_at fakeram_256x128 *u_accumulator_k$component*u_bank_$parity*]
  }
}
dict for {component pair} $banks {
  set even [dict get $pair even]
  set odd [dict get $pair odd]
  if {$even eq "" || $odd eq ""} continue
  foreach {inst orientation} [list $even MY $odd R0] {
    if {[$inst getOrient] ne $orientation} {
      miss "[$inst getName] is [$inst getOrient], not $orientation"
    }
    if {[$core yMax] - [[$inst getBBox] yMax] > 0.05 * $dbu} {
      miss "[$inst getName] is not flush with the north edge of the core"
    }
  }
  set channel [um [expr {[[$odd getBBox] xMin] - [[$even getBBox] xMax]}]]
  if {$channel < 16.0 || $channel > 20.0} {
    miss [format "component %d channel is %.2f um, not about 18" $component $channel]
  }
}
set west_pair_end [[dict get $banks 0 odd] getBBox]
if {[[[dict get $banks 1 even] getBBox] xMin] <= [$west_pair_end xMax]} {
  miss "component 1 banks are not east of component 0"
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[$inst getOrient] ne "MY"} {
    miss "[$inst getName] is [$inst getOrient], pins do not face east"
  }
  if {[[$inst getBBox] xMin] < [$west_pair_end xMax]} {
    miss "[$inst getName] is not east of the component 0 pair"
  }
}

# KEEP-OUTS
# No standard cell within 2 um of a macro, and no macro outside the core or over another
set halo [expr {round(2.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] &&
        [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      miss "[$inst getName] overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      miss "[$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# PINS
# Streams on the south edge on M5, west to east in the neighbours' order; clocks, resets, register
# port and scan on the west edge on M4, north to south
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    miss "no port $name"
    return ""
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    miss "port $name has no placed pin"
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names $bus\[$bit\]
  }
  return $names
}
proc check_edge {names edge layer} {
  upvar #0 die die
  set previous ""
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} continue
    if {[[$box getTechLayer] getName] ne $layer} {
      miss "$name is on [[$box getTechLayer] getName], not $layer"
    }
    if {$edge eq "south"} {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
      set place [$box xMin]
      set in_order [expr {$previous eq "" || $place > $previous}]
    } else {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      set place [$box yMin]
      set in_order [expr {$previous eq "" || $place < $previous}]
    }
    if {!$on_edge} {
      miss "$name is not on the $edge edge"
    }
    if {!$in_order} {
      miss "$name is out of order on the $edge edge"
    }
    set previous $place
  }
}
check_edge [concat key_valid key_ready [bits key_data 0 111] \
  digit_valid digit_ready [bits digit_prime 0 3] digit_last [bits digit_data 0 55] \
  result_valid result_ready [bits result_data 0 55]] south M5
check_edge [concat clk cfg_clk rst_n cfg_rst_n reg_req reg_write [bits reg_addr 0 7] \
  [bits reg_wdata 0 31] reg_ack [bits reg_rdata 0 31] scan_en scan_mode \
  [bits scan_in 0 8] [bits scan_out 0 8]] west M4

# SCAN CHAINS
# Every flop is a scan flop on exactly one chain, each chain stays in its clock domain, and no chain
# ends on a flop whose data comes straight from a port or the other domain (a synchronizer input)
proc buffered {inst} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock port that reaches a flop through buffers and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[buffered $driver]} {
      set net [input_of $driver]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and output ports reached from a net through buffers
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[$iterm isInputSignal] && [buffered $inst]} {
      lappend loads {*}[scan_loads [output_of $inst]]
    }
  }
  return $loads
}

proc from_outside {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [expr {[clock_of $driver] ne $clock}]
    }
    if {![buffered $driver]} {
      return 0
    }
    set net [input_of $driver]
  }
  return 0
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    miss "[$inst getName] is a $name, not a scan flop"
  }
  if {[string match SDFH* $name]} {
    dict set scan_flops [$inst getName] 0
  }
}
for {set chain 0} {$chain <= 8} {incr chain} {
  set expected [expr {$chain < 8 ? "clk" : "cfg_clk"}]
  set loads [scan_loads [[$block findBTerm scan_in\[$chain\]] getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      miss "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $load]} {
      miss "chain $chain ends at $load"
      break
    }
    set name [$load getName]
    if {[dict get $scan_flops $name]} {
      miss "$name is on two chains"
      break
    }
    dict set scan_flops $name 1
    if {[clock_of $load] ne $expected} {
      miss "chain $chain holds $name, which is not clocked by $expected"
    }
    incr length
    set last $load
    set loads [scan_loads [[$load findITerm QN] getNet]]
  }
  if {$last ne "" && [from_outside $last $expected]} {
    miss "chain $chain ends on [$last getName], whose data comes from a port or the other domain"
  }
  puts "chain $chain: $length flops on $expected"
}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    miss "$name is on no chain"
  }
}

# ROUTING LAYERS
# Signals on M1 to M7, supplies alone on M8 and M9
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set walk [odb::dbWirePathItr]
  $walk begin [$net getWire]
  set top 0
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set top [expr {max($top, [[$shape cget -layer] getRoutingLevel])}]
    }
  }
  if {$top > 7} {
    miss "[$net getName] is routed above M7"
  }
}
foreach layer {M8 M9} {
  set found 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    miss "no supply straps on $layer"
  }
}
foreach script [glob flow/scripts/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {![string match *set_routing_layers* $line]} continue
    foreach {-> kind top} [regexp -all -inline {\-(signal|clock) M\d+-M(\d+)} $line] {
      if {$top > 7} {
        miss "$script routes ${kind}s up to M$top"
      }
    }
  }
  close $channel
}

if {$misses} {
  puts "FAIL: $misses misses"
  exit 1
}
puts "PASS"
