# VT SWAP PROCEDURES
# Shared by the sessions of the leakage ECO (flow/scripts/eco2.py). A swap changes only the master
# of a cell, to its twin of another Vt flavour: the three flavours share footprint and pins, so no
# wire, via or fill changes and every net keeps its extracted parasitics.
source scripts/corner_liberty.tcl

# LIBRARIES
# The kit's corners by name (SS, TT, FF), each a corner of its own in this session, with the clock
# gate copies of scripts/corner_liberty.tcl
proc read_eco_liberty {corners} {
  set platform $::env(PLATFORM_DIR)
  define_corners {*}[string tolower $corners]
  source $platform/liberty_suppressions.tcl
  foreach corner $corners {
    set scene [string tolower $corner]
    foreach vt {LVT SLVT RVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
      }
      read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $scene \
        [clock_gate_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    read_liberty -corner $scene $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $scene $platform/lib/NLDM/fakeregfile_128x64.lib
  }
}

# SESSION
# The parasitics are read ahead of the constraints, in the order sign-off uses: the port budgets
# count from the register that the constraints pick at the mean clock arrival when they are read.
proc open_eco_session {odb spef mode corners} {
  read_eco_liberty $corners
  read_db $odb
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/ksip_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc worst_slack {corner check} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene [string tolower $corner]] $check]]
}

# Pins over their slew, capacitance and fanout limits in every scene of the session
proc limit_misses {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  return [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [regexp -all {\(VIOLATED\)} $text]]
}

# Instances on the given paths whose database names are keys of the dictionary members. The timer
# names an instance without the escapes that the database keeps in bus indices.
proc path_instances {ends members} {
  set found [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} continue
      set name [$db_inst getName]
      if {[dict exists $members $name]} {
        dict set found $name [dict get $members $name]
      }
    }
  }
  return $found
}

# CELL CLASSES
# Placed standard cells other than taps, fill and decaps, in three classes: clock (a buffer,
# inverter or gate that drives a clock net, and the tree builder's loads on one), flop (every other
# sequential cell) and logic.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    return ""
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(L|SL|R)$} $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal] || [string match ICG* $name]
        || ([$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $name])} {
      return clock
    }
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    return flop
  }
  return logic
}

# The cell's flavour (L, SL or R) and the name of its twin in another
proc flavour {master_name} {
  regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> found
  return $found
}
proc twin {master_name flavour} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master_name _ASAP7_75t_$flavour twin_name
  return $twin_name
}

# SWAP LISTS
# One line for each swap: instance, class, master before, master after, and the pass that made it
proc read_swaps {path} {
  set swaps {}
  if {![file exists $path]} {
    return $swaps
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend swaps [split $line \t]
  }
  close $channel
  return $swaps
}

proc write_swaps {path swaps} {
  set channel [open $path w]
  puts $channel "# instance\tclass\tfrom\tto\tpass"
  foreach swap $swaps {
    puts $channel [join $swap \t]
  }
  close $channel
}

# Each swap's master must be the instance's master now, so a list is never applied twice
proc apply_swaps {swaps {undo 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach swap $swaps {
    lassign $swap name class from to
    if {$undo} {
      lassign [list $to $from] from to
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "swap: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "swap: $name is [[$inst getMaster] getName], not $from"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
      error "swap: no master $to"
    }
    $inst swapMaster $master
  }
}

# Leakage (nW) and delay (ps) of each master at SS, from flow/scripts/vt_costs.py
proc read_costs {path} {
  set costs [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] master leakage delay
    dict set costs $master [list $leakage $delay]
  }
  close $channel
  return $costs
}
