# LEAKAGE AT SS
# Leakage of one database by group at the SS corner, which leaks the most. Leakage needs no
# activity, so none is read. The macros' figure is that of their typical-only views.
source scripts/corner_liberty.tcl
read_corner_liberty $::env(PLATFORM_DIR) SS
read_db $::env(LEAKAGE_DB)
set ::clock_tree_built 1
read_sdc constraints/ksip_func.sdc
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]

set groups {}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    lappend groups $group $leakage
  }
}
if {![dict exists $groups Total]} {
  puts $text
  puts "FAIL: no leakage figures in the power report"
  exit 1
}
set out [open $::env(LEAKAGE_REPORT) w]
foreach {group leakage} $groups {
  set line [format "%-14s %8.3f mW" $group [expr {$leakage * 1e3}]]
  puts $line
  puts $out $line
}
close $out
