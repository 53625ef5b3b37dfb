# LIBERTY FOR ONE CORNER
# The kit's cells in all three Vt flavours at one corner (SS, TT or FF), and the two macros, whose
# typical view stands for every corner under the 10% derate of the constraints. For sessions that
# time one corner alone.
#
# CLOCK GATE ARCS
# The kit's clock gates (ICG*) carry 'when : "(ENA) + (!ENA * SE)"' on their CLK to GCLK arcs.
# With the test enable held at 1 by case analysis (the shift mode) and ENA unknown, OpenSTA then
# passes no clock through the gate, so every flop behind a gate is unclocked and its scan hop
# untimed. The arc holds whenever the gate is open, and in the shift mode the gate is open, so the
# sequential libraries are read from a copy, written at run time under the build folder, in which
# only that condition on those arcs is dropped. Nothing else in the copy differs from the kit.
proc clock_gate_liberty {source} {
  set folder [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]/liberty
  file mkdir $folder
  set target $folder/[file tail $source]
  set in [open $source r]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set dropped 0
  set previous ""
  foreach line $lines {
    if {[regexp {timing_type : combinational_(rise|fall);} $previous]
        && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr dropped
    } else {
      lappend kept $line
    }
    set previous $line
  }
  if {$dropped == 0} {
    error "clock_gate_liberty: no clock gate arc condition found in $source"
  }
  # Written under a name of its own and moved, since several sessions may write it at once
  set temporary $target.[pid]
  set out [open $temporary w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  file rename -force $temporary $target
  return $target
}

proc read_corner_liberty {platform corner} {
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty [clock_gate_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}
