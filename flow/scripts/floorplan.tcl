set design_input $::env(FLOW_DIR)/1_synth.v
source flow/scripts/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A 2:1 die, long edge south, whose core holds cells, taps and macros at 54%. The taps depend
# on the core, so the estimate is repeated once with the first outline's row count.
set utilization 0.54
set margin 1.08
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$tap getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set tap_distance 25.0
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  # Die height from (2h - 2m)(h - 2m) = core area
  set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_area))) / 4}]
  set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  set die_width [expr {2 * $die_height}]
  set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
}
set core_height [expr {$rows * $row_height}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# TIE CELLS
# Synthesis leaves a single tie cell for each value, so every load gets its own before placement
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# SIZES
set report [open $reports_dir/floorplan.txt w]
puts $report [format "standard cells  %10.1f um2" $cell_area]
puts $report [format "macros          %10.1f um2" $macro_area]
puts $report [format "taps (estimate) %10.1f um2  (%d)" [expr {$taps * $tap_area}] [expr {int($taps)}]]
puts $report [format "die             %10.3f x %.3f um" $die_width $die_height]
puts $report [format "core            %10.3f x %.3f um (%d rows)" $core_width $core_height $rows]
puts $report [format "utilization     %10.1f %%" [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $reports_dir/floorplan.txt]

write_db $flow_dir/2_1_floorplan.odb
