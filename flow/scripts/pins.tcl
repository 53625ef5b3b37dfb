set design_input $::env(FLOW_DIR)/2_2_macros.odb
source flow/scripts/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]

# Port names of a bus, LSB first, from the netlist
proc bus_bits {bus {first 0} {last ""}} {
  set width [llength [get_ports -quiet $bus\[*\]]]
  if {$width == 0} {
    error "no port $bus"
  }
  if {$last eq ""} {
    set last [expr {$width - 1}]
  }
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names $bus\[$bit\]
  }
  return $names
}

proc lane_bits {bus lane} {
  set width [expr {[llength [get_ports $bus\[*\]]] / 2}]
  return [bus_bits $bus [expr {$lane * $width}] [expr {$lane * $width + $width - 1}]]
}

# Centres of the tracks of a layer, spread evenly from start to end
proc spread {count start end pitch offset} {
  set step [expr {($end - $start) / double($count - 1)}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$start + $i * $step}]
    lappend places [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  }
  return $places
}

# SOUTH EDGE
# The NTT neighbour and the NoC endpoint abut here, so the streams follow their pin order: key,
# digit, result from west to east, each with its handshake and sideband first, then lane 0 and
# lane 1, LSB first. M5 is vertical and its tracks are 48 nm apart.
set key_pins [concat key_valid key_ready [lane_bits key_data 0] [lane_bits key_data 1]]
set digit_pins [concat digit_valid digit_ready [bus_bits digit_prime] digit_last \
  [lane_bits digit_data 0] [lane_bits digit_data 1]]
set result_pins [concat result_valid result_ready [lane_bits result_data 0] [lane_bits result_data 1]]

set edge_margin 4.0
set stream_gap 3.0
set south_count [expr {[llength $key_pins] + [llength $digit_pins] + [llength $result_pins]}]
set south_pitch [expr {($die_width - 2 * $edge_margin - 2 * $stream_gap) / ($south_count - 1)}]
set x $edge_margin
foreach stream [list $key_pins $digit_pins $result_pins] {
  set end [expr {$x + ([llength $stream] - 1) * $south_pitch}]
  foreach name $stream place [spread [llength $stream] $x $end 0.048 0.012] {
    place_pin -pin_name $name -layer M5 -location [list $place 0.096] -pin_size {0.024 0.192} \
      -force_to_die_boundary
  }
  set x [expr {$end + $south_pitch + $stream_gap}]
}

# WEST EDGE
# Only the strip under the component 0 pair is open to the west edge, since the even bank stands
# against it. Clocks, resets, the register port and scan run north to south there on M4.
set west_pins [concat clk cfg_clk rst_n cfg_rst_n \
  reg_req reg_write [bus_bits reg_addr] [bus_bits reg_wdata] reg_ack [bus_bits reg_rdata] \
  scan_en scan_mode [bus_bits scan_in] [bus_bits scan_out]]

set lowest_bank [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] > [$core xMin]} continue
  [$inst getBBox] yMin
}]]
set west_top [expr {$lowest_bank / double($dbu) - 3.0}]
set west_bottom [expr {[$core yMin] / double($dbu) + 1.0}]
foreach name $west_pins place [spread [llength $west_pins] $west_top $west_bottom 0.048 0.012] {
  place_pin -pin_name $name -layer M4 -location [list 0.096 $place] -pin_size {0.192 0.024} \
    -force_to_die_boundary
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

write_db $flow_dir/2_3_pins.odb
