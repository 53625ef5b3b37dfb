#!/bin/bash
set -euo pipefail

output=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources="$models/asap7sc7p5t_*_RVT_*.v $models/empty.v"
mkdir -p "$(dirname "$output")"

# The kit models RVT cells only and repeats its UDPs in every file, so the UDPs are kept once and
# the modules are renamed for each Vt flavour. Icarus rejects ifnone on an edge-sensitive path.
awk '/^primitive/ { keep = !seen[$2]++ } /^primitive/,/^endprimitive/ { if (keep) print }' \
  $models/asap7sc7p5t_SEQ_RVT_*.v > "$output"
for vt in R L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e '/ifnone/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $sources >> "$output"
done
