# ONE CORNER AND MODE OF A TRIAL
# A fresh session on the trial database with its parasitics and the sign-off constraints of one
# mode, at one corner, as sign-off times it. Writes the worst setup and hold slack, the limit
# misses and, for the paths below the guards, the swapped cells on them.
source flow/scripts/vt_swap.tcl
set corner $::env(ECO2_CORNER)
open_eco_session $::env(ECO2_DB) $::env(ECO2_SPEF) $::env(ECO2_MODE) [list $corner]

set lines [list "setup\t[worst_slack $corner max]" "hold\t[worst_slack $corner min]"]
dict for {limit count} [limit_misses] {
  lappend lines "$limit\t$count"
}

# SWAPPED CELLS ON FAILING PATHS
# The data path's cells and the capturing register, for each endpoint below its guard, by their
# names in the database, as the swap list gives them
set swapped [dict create]
foreach swap [read_swaps $::env(ECO2_SWAPS)] {
  dict set swapped [lindex $swap 0] 1
}
foreach {check guard} [list max $::env(ECO2_SETUP_GUARD) min $::env(ECO2_HOLD_GUARD)] {
  set ends [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $guard]
  set blamed [dict keys [path_instances $ends $swapped]]
  lappend lines [join [list failing_$check [llength $ends] {*}$blamed] \t]
}

set channel [open $::env(ECO2_RESULT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
