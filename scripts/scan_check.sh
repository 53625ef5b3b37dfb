#!/bin/bash
set -uo pipefail

netlist=${1:?netlist}
report=${2:-build/flow/reports/scan_chains.txt}
work=${3:-build/checks/scan}
mkdir -p "$work"

result() {
  echo "scan-check $1: $netlist"
  [ "$1" = PASS ]
  exit
}

# CHAINS FROM THE NETLIST
tclsh scripts/scan_trace.tcl "$netlist" "$report" "$work/scan_chains.svh" || result FAIL

# SHIFT SIMULATION
scripts/cell_models.sh "$work/cells.v"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  tests/scan_shift_tb.sv "$netlist" models/fakeram_256x128.v models/fakeregfile_128x64.v "$work/cells.v" \
  || result FAIL
vvp -n "$work/scan_shift.vvp" | grep -v '\$finish' | tee "$work/scan_shift.log"
grep -q "^scan shift PASS" "$work/scan_shift.log" && result PASS
result FAIL
