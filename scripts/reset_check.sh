#!/bin/bash
set -uo pipefail

work=${RESET_WORK:-build/checks/reset}
mkdir -p "$work"
scripts/cell_models.sh "$work/cells.v"

failed=0
for netlist in "$@"; do
  name=$(basename "$netlist" .v)
  rm -f "$work/$name.vvp" "$work/$name.log"
  iverilog -g2012 -o "$work/$name.vvp" -s reset_tb -P reset_tb.CORE_DELAY="${RESET_CORE_DELAY:-0}" \
    tests/reset_tb.sv "$netlist" models/fakeram_256x128.v models/fakeregfile_128x64.v "$work/cells.v" \
    && vvp -n "$work/$name.vvp" > "$work/$name.log"
  grep -v '\$finish' "$work/$name.log"
  if grep -q "^reset PASS" "$work/$name.log"; then
    echo "reset-check PASS: $netlist"
  else
    echo "reset-check FAIL: $netlist"
    failed=1
  fi
done

[ $# -gt 0 ] && [ $failed -eq 0 ]
