# CLOCK TREE DUMP
# One line for each clock tree cell input and each flop or macro clock pin of the database: the
# instance, its master, the pin, the driver of the pin's net, the pin's location and its latest
# rising clock arrival at SS in the functional mode. Without TREE_SPEF the wires are estimated as in
# the flow's tree stages. scripts/clock_tree_summary.py reads the file.
source scripts/corner_liberty.tcl
read_corner_liberty $::env(PLATFORM_DIR) SS
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc constraints/ksip_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set out [open $::env(TREE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set macro [[$inst getMaster] isBlock]
  set register [regexp {^(SDFH|DFF|ICG)} $master]
  if {!$macro && !$register && ![regexp {^(BUF|INV|HB)} $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$macro && $pin_name ni {clk wclk rclk}} continue
    if {$register && $pin_name ne "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || (!$macro && !$register && [$net getSigType] ne "CLOCK")} continue

    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [[$net_iterm getInst] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
    }
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    set arrival [expr {[llength $pin] == 1 ? [get_property $pin arrival_max_rise] : ""}]
    puts $out [join [list [$inst getName] $master $pin_name $driver [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}] $arrival] \t]
  }
}
close $out
