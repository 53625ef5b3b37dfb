#!/bin/bash
# Fault cases of the release 1.4 targets check (scripts/release14_targets.py).
# Usage: tests/release14_targets/faults.sh [BUILD] [SCRATCH]
# Copies the check's inputs from a build folder that passes all rows (default build/), puts one fault
# into each copy, and expects the check to fail on every copy. Exits 1 if any copy passes or if the
# unchanged copy does not pass.
set -u
cd "$(dirname "$0")/../.."
BUILD=${1:-build}
SCRATCH=${2:-$BUILD/targets_faults}
HASHES=runs/signoff-17/databases.sha256
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH/base/flow/reports"
for name in ksip ksip_eco1 ksip_eco2; do
  mkdir -p "$SCRATCH/base/so/$name"
  cp "$BUILD/signoff/$name/report.json" "$SCRATCH/base/so/$name/" || exit 1
done
cp -r "$BUILD/eco2/checks" "$SCRATCH/base/checks" || exit 1
cp "$BUILD/eco2/flow/reports/eco2_swaps.tsv" "$BUILD/eco2/flow/reports/scan_chains.txt" \
  "$SCRATCH/base/flow/reports/" || exit 1

# set_figure COPY NAME VALUE_EXPRESSION: edit one figure of ksip_eco2's report.json (x is the old value)
set_figure() {
  python3 - "$1/so/ksip_eco2/report.json" "$2" "$3" <<'PY'
import json, sys
path, name, expression = sys.argv[1:]
report = json.load(open(path))
report["figures"][name] = eval(expression, {"x": report["figures"][name]})
json.dump(report, open(path, "w"))
PY
}

fail_frozen() {
  python3 - "$1/so/ksip_eco2/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["frozen"]["items"]:
    if item["name"] == "placement":
        item["status"] = "fail"
json.dump(report, open(sys.argv[1], "w"))
PY
}

status=0
for case in none setup hold added leakage hashes mean slew chain frozen swaps missing; do
  copy=$SCRATCH/$case
  cp -r "$SCRATCH/base" "$copy"
  hashes=$HASHES
  case $case in
    setup) set_figure "$copy" setup_slack_func_SS_ns 0.020 ;;
    hold) set_figure "$copy" hold_slack_shift_FF_ns -0.001 ;;
    added) set_figure "$copy" cells_added 1 ;;
    mean) set_figure "$copy" clock_arrival_clk_func_TT_ns "x + 0.001" ;;
    leakage) sed -i 's/^\(Sequential *\)[0-9.]*\( mW\)/\10.600\2/' "$copy/checks/vt/leakage_after.txt" ;;
    hashes) sed '3s/^./0/' "$HASHES" > "$copy/hashes"; hashes=$copy/hashes ;;
    slew) sed -i 's/worst slew [0-9.]* ps at \(.*\), 0 over 60 ps/worst slew 60.6 ps at \1, 0 over 60 ps/' \
            "$copy/checks/clock/TT-shift.txt" ;;
    chain) sed -i 's/^\(chain *3 *clk *\)[0-9]*/\11101/' "$copy/flow/reports/scan_chains.txt" ;;
    frozen) fail_frozen "$copy" ;;
    swaps) sed -i '$d' "$copy/flow/reports/eco2_swaps.tsv" ;;
    missing) rm "$copy/checks/vt/after.txt" ;;
  esac
  python3 scripts/release14_targets.py --checks "$copy/checks" --signoff "$copy/so/ksip_eco2" \
    --frozen-signoff "$copy/so/ksip" "$copy/so/ksip_eco1" --flow "$copy/flow" --hashes "$hashes" \
    > "$copy/out.txt" 2>&1
  rc=$?
  missed=$(grep -E "MISS$|^FAIL: missing" "$copy/out.txt" | head -3 | tr -s ' ' | paste -sd ';')
  if [ "$case" = none ]; then
    [ $rc -eq 0 ] && verdict=PASS || { verdict=FAIL; status=1; }
    printf '%-8s exit %d, expected 0  %s\n' "$case" $rc "$verdict"
  else
    [ $rc -ne 0 ] && [ -n "$missed" ] && verdict=PASS || { verdict=FAIL; status=1; }
    printf '%-8s exit %d, expected 1  %s  %s\n' "$case" $rc "$verdict" "$missed"
  fi
done
[ $status -eq 0 ] && echo "targets faults PASS" || echo "targets faults FAIL"
exit $status
