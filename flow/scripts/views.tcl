# HAND-OFF VIEWS
# One view a session, so that no other corner's delays or mode's constraints enter it. VIEW is
# SS, TT or FF for the Liberty view of that corner, func or shift for a self-contained copy of that
# mode's constraints, or lef for the abstract. The netlist, the GDS and the SPEF come from the
# finishing stage.
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set view $::env(VIEW)
set corner [expr {$view in {SS FF} ? $view : "TT"}]
set views_dir $flow_dir/views
file mkdir $views_dir

source scripts/corner_liberty.tcl
read_corner_liberty $platform $corner

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

if {$view in {func shift}} {
  # CONSTRAINTS
  # The sign-off mode as read on the design, every name resolved and no file sourced
  read_sdc constraints/ksip_$view.sdc
  write_sdc -no_timestamp $views_dir/ksip_$view.sdc
} elseif {$view eq "lef"} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views_dir/ksip.lef
} else {
  # LIBERTY
  read_sdc constraints/ksip_views.sdc
  set_propagated_clock [all_clocks]
  read_spef $flow_dir/6_final.spef
  set name [string tolower $corner]
  write_timing_model -library_name ksip_$name -cell_name ksip $views_dir/ksip_$name.lib
}
