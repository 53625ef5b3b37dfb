set design_input $::env(FLOW_DIR)/2_1_floorplan.odb
source flow/scripts/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# place_macro snaps pins onto the M4 tracks (48 nm), which must not push a macro out of the core
proc below_track {y} {
  return [expr {floor($y / 0.048) * 0.048}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ACCUMULATOR BANKS
# Both banks of a component stand against the north edge with an 18 um channel between them. The
# fakeram pins are all on its west edge, so the even bank is mirrored and both pin edges face the
# channel, which holds the adders, the forwarding and the write-back registers.
set bank [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set channel 18.0
set bank_bottom [below_track [expr {$core_top - $bank_height}]]

set even_0 [find_macro fakeram_256x128 *u_accumulator_k0*u_bank_even*]
set odd_0 [find_macro fakeram_256x128 *u_accumulator_k0*u_bank_odd*]
set even_1 [find_macro fakeram_256x128 *u_accumulator_k1*u_bank_even*]
set odd_1 [find_macro fakeram_256x128 *u_accumulator_k1*u_bank_odd*]

set even_0_x $core_left
set odd_0_x [expr {$even_0_x + $bank_width + $channel}]
set odd_1_x [expr {$core_right - $bank_width}]
set even_1_x [expr {$odd_1_x - $channel - $bank_width}]
place_at $even_0 $even_0_x $bank_bottom MY
place_at $odd_0 $odd_0_x $bank_bottom R0
place_at $even_1 $even_1_x $bank_bottom MY
place_at $odd_1 $odd_1_x $bank_bottom R0

# KEY FIFOS
# Stacked against the back of the component 0 pair, lane 0 on top, and mirrored so that their pins
# face east toward the multipliers. Instance names sort by lane.
set fifo [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_height [expr {[$fifo getHeight] / double($dbu)}]
set fifo_gap 4.0
set fifo_x [expr {$odd_0_x + $bank_width + $fifo_gap}]
set fifo_y [below_track [expr {$core_top - $fifo_height}]]
set fifos [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $fifos] != 2} {
  error "expected two fakeregfile_128x64, found [llength $fifos]"
}
foreach name $fifos {
  place_at [$block findInst $name] $fifo_x $fifo_y MY
  set fifo_y [below_track [expr {$fifo_y - $fifo_height - $fifo_gap}]]
}

# HALOS
# Rows stop 2 um short of every macro, which keeps its pins reachable on M4
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

set report [open $reports_dir/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-60s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $report
write_db $flow_dir/2_2_macros.odb
