# HAND-OFF VIEW REVIEW
# REVIEW is lef, model or block. model and block take REVIEW_CORNER (SS, TT or FF), and block reads
# the figures that model wrote for the same corner. Exits 1 on a miss or on anything it cannot read.
set platform $::env(PLATFORM_DIR)
set review $::env(REVIEW)
set views_dir $::env(REVIEW_VIEWS)
set report_file $::env(REVIEW_REPORT)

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
proc finish {} {
  upvar #0 lines lines misses misses report_file report_file
  lappend lines [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]
  puts [lindex $lines end]
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out [join $lines "\n"]
  close $out
  exit [expr {$misses ? 1 : 0}]
}

proc bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $bus\[$bit\]
  }
  return $names
}

# PIN PLAN
# South edge west to east, each stream with its handshake and sideband first, then lane 0 and
# lane 1 data, LSB first. West edge north to south.
set south_plan [concat key_valid key_ready [bits key_data 112] \
  digit_valid digit_ready [bits digit_prime 4] digit_last [bits digit_data 56] \
  result_valid result_ready [bits result_data 56]]
set west_plan [concat clk cfg_clk rst_n cfg_rst_n reg_req reg_write [bits reg_addr 8] \
  [bits reg_wdata 32] reg_ack [bits reg_rdata 32] scan_en scan_mode [bits scan_in 9] [bits scan_out 9]]
set buses {key_data 112 digit_prime 4 digit_data 56 result_data 56 reg_addr 8 reg_wdata 32
  reg_rdata 32 scan_in 9 scan_out 9}

# PROBED PORTS
# A few ports of every interface, each with the clock it is timed to
set probes {
  key_valid clk key_data[0] clk key_ready clk
  digit_valid clk digit_data[27] clk digit_last clk digit_ready clk
  result_ready clk result_data[0] clk result_valid clk
  reg_req cfg_clk reg_wdata[0] cfg_clk reg_ack cfg_clk reg_rdata[31] cfg_clk
}
# Period and setup uncertainty of the functional mode, in ps
set clock_figures {clk {1000 30} cfg_clk {4000 100}}

# ABSTRACT
if {$review eq "lef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/ksip.lef
  set master [[ord::get_db] findMaster ksip]
  if {$master eq "NULL"} {
    error "no macro ksip in $views_dir/ksip.lef"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  note [format "abstract %s: %.3f x %.3f um, class %s" $views_dir/ksip.lef \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [$master getType]]

  # Pin shapes by name
  set shapes [dict create]
  set supplies [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] $boxes]
    } else {
      dict set shapes $name $boxes
    }
  }

  # SIGNAL PINS
  set planned [concat $south_plan $west_plan]
  foreach name [dict keys $shapes] {
    if {$name ni $planned} {
      miss "pin $name is not in the pin plan"
    }
  }
  foreach {side plan layer} [list south $south_plan M5 west $west_plan M4] {
    set previous ""
    set previous_place ""
    set placed 0
    set disordered 0
    foreach name $plan {
      if {![dict exists $shapes $name]} {
        miss "$side pin $name is missing"
        continue
      }
      set boxes [dict get $shapes $name]
      if {[llength $boxes] != 1} {
        miss "pin $name has [llength $boxes] shapes"
        continue
      }
      lassign [lindex $boxes 0] pin_layer x_min y_min x_max y_max
      set on_side [expr {$side eq "south" ? $y_min == 0 : $x_min == 0}]
      if {!$on_side} {
        miss "pin $name is not on the $side edge ($x_min $y_min $x_max $y_max)"
        continue
      }
      if {$pin_layer ne $layer} {
        miss "pin $name is on $pin_layer, the plan puts the $side edge on $layer"
      }
      # West to east on the south edge, north to south on the west edge
      set place [expr {$side eq "south" ? ($x_min + $x_max) / 2 : -($y_min + $y_max) / 2}]
      if {$previous_place ne "" && $place <= $previous_place} {
        miss "pin $name is out of order after $previous on the $side edge"
        incr disordered
      }
      set previous $name
      set previous_place $place
      incr placed
    }
    note "$side edge: $placed of [llength $plan] planned pins at the edge, $disordered out of plan order"
  }
  set first_last {}
  foreach name {key_valid key_data[111] digit_valid digit_data[55] result_valid result_data[55]} {
    if {[dict exists $shapes $name]} {
      lappend first_last [format "%s %.3f" $name [expr {[lindex [dict get $shapes $name] 0 1] / double($dbu)}]]
    }
  }
  note "south edge x (um): [join $first_last {, }]"
  set first_last {}
  foreach name {clk scan_out[8]} {
    if {[dict exists $shapes $name]} {
      lappend first_last [format "%s %.3f" $name [expr {[lindex [dict get $shapes $name] 0 2] / double($dbu)}]]
    }
  }
  note "west edge y (um): [join $first_last {, }]"

  # OBSTRUCTIONS
  # Every layer that the block routes (M1 to M7) or carries its grid on (M8, M9) is blocked over
  # the whole core of the outline, so the chip level routes over none of them.
  set blocked [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The floorplan sets the core 1.08 um inside the die on every side
  set margin [expr {round(1.08 * $dbu)}]
  set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $blocked $layer]} {
      miss "no obstruction on $layer"
      continue
    }
    set covered 0
    foreach box [dict get $blocked $layer] {
      lassign $box x_min y_min x_max y_max
      if {$x_min <= [lindex $core 0] && $y_min <= [lindex $core 1]
          && $x_max >= [lindex $core 2] && $y_max >= [lindex $core 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "the obstructions on $layer leave part of the core open"
    }
  }
  note "obstructions on [join [lsort [dict keys $blocked]] { }]"

  # SUPPLY PINS
  # Vertical M9 strips over the whole height, VDD and VSS alternating, where the chip's M9
  # straps land
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      miss "no supply pin $name"
      continue
    }
    lassign [dict get $supplies $name] sig_type boxes
    if {$sig_type ne $use} {
      miss "$name is $sig_type, not $use"
    }
    set lefts {}
    set widths {}
    set short 0
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      if {$layer ne "M9"} {
        miss "$name has a shape on $layer"
      }
      if {$y_max - $y_min < 0.9 * $height} {
        incr short
      }
      lappend lefts $x_min
      lappend widths [expr {$x_max - $x_min}]
    }
    if {$short} {
      miss "$short $name strips are shorter than 90% of the outline"
    }
    set lefts [lsort -integer $lefts]
    set pitches [lsort -unique [lmap a [lrange $lefts 0 end-1] b [lrange $lefts 1 end] {expr {$b - $a}}]]
    if {[llength $pitches] != 1} {
      miss "$name strips are not evenly spaced ($pitches)"
    }
    set first [lindex [lsort -integer -index 2 $boxes] 0]
    note [format "%s (%s): %d strips on M9, %.2f um wide, pitch %s um, first at x %.3f, y %.3f to %.3f" \
      $name $use [llength $boxes] [expr {[lindex [lsort -unique $widths] 0] / double($dbu)}] \
      [join [lmap pitch $pitches {format %.2f [expr {$pitch / double($dbu)}]}] /] \
      [expr {[lindex $lefts 0] / double($dbu)}] \
      [expr {[lindex $first 2] / double($dbu)}] [expr {[lindex $first 4] / double($dbu)}]]
  }
  finish
}

# TIMING OF ONE PROBED PORT
# Both sessions drive every input through the same cell, so both figures count from the clock edge
# at the input of the clock pin's driver and include the driver of the data pin. For an output,
# the latest arrival at the port. For an input, the setup figure: the period less the setup
# uncertainty, the slack and the external input delay.
proc port_figure {port clock} {
  upvar #0 clock_figures clock_figures
  lassign [dict get $clock_figures $clock] period uncertainty
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "output"} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    error "no timed path at port $port"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  if {$direction eq "output"} {
    return [list c2q [get_property [lindex $points end] arrival]]
  }
  set slack [get_property $end slack]
  set arrival [get_property [lindex $points 0] arrival]
  return [list setup [expr {$period - $uncertainty - $slack - $arrival}]]
}

set corner $::env(REVIEW_CORNER)
set model_file [file dirname $report_file]/${corner}_liberty.txt
source scripts/corner_liberty.tcl

# LIBERTY VIEW ON A ONE-INSTANCE TOP
# The chip level's view of the block: the abstract, that corner's Liberty and a top whose ports
# wire straight to the instance, with the drivers, loads and clocks of the functional mode. No
# derate is set, since the view's arcs are compared with the block's own timing without derates.
if {$review eq "model"} {
  set name [string tolower $corner]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $views_dir/ksip.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty $views_dir/ksip_$name.lib
  set library [lindex [get_libs ksip_$name] 0]
  if {$library eq ""} {
    error "no library ksip_$name in $views_dir/ksip_$name.lib"
  }

  set singles [lsort [concat $south_plan $west_plan]]
  set declarations {}
  set connections {}
  set done [dict create]
  foreach port $singles {
    regsub {\[[0-9]+\]$} $port "" bus
    if {[dict exists $done $bus]} continue
    dict set done $bus 1
    set lib_port [get_lib_pins -quiet ksip_$name/ksip/$bus]
    if {$lib_port eq ""} {
      set lib_port [get_lib_pins -quiet ksip_$name/ksip/$bus\[0\]]
    }
    if {$lib_port eq ""} {
      error "the Liberty view has no port $bus"
    }
    set direction [expr {[get_property [lindex $lib_port 0] direction] eq "output" ? "output" : "input"}]
    set range [expr {[dict exists $buses $bus] ? "\[[expr {[dict get $buses $bus] - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$bus;"
    lappend connections "    .$bus\($bus\)"
  }
  set top_file [file dirname $report_file]/${corner}_top.v
  set out [open $top_file w]
  puts $out "module ksip_top ([join [dict keys $done] {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  ksip u_ksip (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $top_file
  link_design ksip_top

  dict for {clock figures} $clock_figures {
    lassign $figures period uncertainty
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
  }
  set_clock_groups -asynchronous -group clk -group cfg_clk
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
  foreach {port clock} $probes {
    if {[get_property [get_ports $port] direction] eq "output"} {
      set_output_delay 0 -clock $clock [get_ports $port]
    } else {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }

  note "Liberty view ksip_$name on a one-instance top at corner $corner"
  foreach {port clock} $probes {
    note [list figure $port {*}[port_figure $port $clock]]
  }
  finish
}

# FINAL DATABASE AGAINST THE LIBERTY VIEW
# The block's own timing at this corner in the functional mode, against the figures that the model
# session wrote
read_corner_liberty $platform $corner
read_db $::env(REVIEW_DB)
set ::clock_tree_built 1
read_sdc constraints/ksip_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(REVIEW_SPEF)

set in [open $model_file r]
set model [dict create]
foreach line [split [read $in] "\n"] {
  if {[lindex $line 0] eq "figure"} {
    dict set model [lindex $line 1] [lrange $line 2 end]
  }
}
close $in

# The Liberty view is written without the derates of the constraints (write_timing_model leaves
# them to the chip level), so the view is judged against the block with every derate at 1.0. The
# share of on-chip variation and of the macro derate that the chip level has to add is reported
# beside it. The abstraction drops the input slew from setup and interpolates the output load, a few
# ps; 1% of the core period bounds it.
set tolerance 10.0
set derated [dict create]
foreach {port clock} $probes {
  dict set derated $port [port_figure $port $clock]
}
foreach side {-early -late} {
  set_timing_derate $side 1.0
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
}

note "corner $corner, mode func: Liberty view against the final database (ps)"
note [format "%-16s %-8s %-6s %9s %9s %9s %7s" port clock figure derated block liberty diff]
foreach {port clock} $probes {
  lassign [port_figure $port $clock] kind block_value
  lassign [dict get $derated $port] derated_kind derated_value
  if {![dict exists $model $port]} {
    miss "no Liberty figure for $port"
    continue
  }
  lassign [dict get $model $port] model_kind model_value
  set difference [expr {$model_value - $block_value}]
  note [format "%-16s %-8s %-6s %9.1f %9.1f %9.1f %+7.1f" $port $clock $kind $derated_value \
    $block_value $model_value $difference]
  if {$model_kind ne $kind || abs($difference) > $tolerance} {
    miss "$port: $kind $model_value in the Liberty view against $block_value in the block"
  }
}
finish
