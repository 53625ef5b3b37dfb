# A swap list applied to the start database, written as a new one
source flow/scripts/vt_swap.tcl
read_db $::env(ECO2_START)
set swaps [read_swaps $::env(ECO2_SWAPS)]
apply_swaps $swaps
write_db $::env(ECO2_OUT)
puts "[llength $swaps] swaps applied, $::env(ECO2_OUT) written"
