#!/bin/bash
# Fault cases of the release 1.5 targets check (scripts/release15_targets.py).
# Usage: tests/release15_targets/faults.sh [BUILD] [SCRATCH]
# Copies the check's inputs from a build folder that passes all rows (default build/), puts one fault
# into each copy, and expects the check to fail on every copy. Exits 1 if any copy passes or if the
# unchanged copy does not pass.
set -u
cd "$(dirname "$0")/../.."
BUILD=${1:-build}
SCRATCH=${2:-$BUILD/targets15_faults}
HASHES="runs/signoff-17/databases.sha256 runs/signoff-19/eco2_databases.sha256"
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH/base/flow/reports"
for name in ksip ksip_eco1 ksip_eco2 ksip_eco3; do
  mkdir -p "$SCRATCH/base/so/$name"
  cp "$BUILD/signoff/$name/report.json" "$SCRATCH/base/so/$name/" || exit 1
done
cp -r "$BUILD/eco3/checks" "$SCRATCH/base/checks" || exit 1
for report in eco3_removed.txt eco3_drivers.txt eco3_nets.txt eco3_neighbours.txt scan_chains.txt; do
  cp "$BUILD/eco3/flow/reports/$report" "$SCRATCH/base/flow/reports/" || exit 1
done

# set_figure COPY NAME VALUE_EXPRESSION: edit one figure of ksip_eco3's report.json (x is the old value)
set_figure() {
  python3 - "$1/so/ksip_eco3/report.json" "$2" "$3" <<'PY'
import json, sys
path, name, expression = sys.argv[1:]
report = json.load(open(path))
report["figures"][name] = eval(expression, {"x": report["figures"][name]})
json.dump(report, open(path, "w"))
PY
}

# set_verdict COPY CONFIGURATION: a failed verdict for one configuration
set_verdict() {
  python3 - "$1/so/$2/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["verdict"] = "FAIL"
json.dump(report, open(sys.argv[1], "w"))
PY
}

fail_frozen() {
  python3 - "$1/so/ksip_eco3/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["frozen"]["items"]:
    if item["name"] == "placement":
        item["status"] = "fail"
json.dump(report, open(sys.argv[1], "w"))
PY
}

status=0
for case in none verdict setup hold added removed resized nets power mean leakage hashes slew driver chain frozen missing; do
  copy=$SCRATCH/$case
  cp -r "$SCRATCH/base" "$copy"
  hashes=$HASHES
  case $case in
    verdict) set_verdict "$copy" ksip_eco1 ;;
    setup) set_figure "$copy" setup_slack_func_SS_ns 0.024 ;;
    hold) set_figure "$copy" hold_slack_func_FF_ns -0.001 ;;
    added) set_figure "$copy" cells_added 79 ;;
    removed) set_figure "$copy" cells_removed "x + 1" ;;
    resized) set_figure "$copy" cells_resized "x + 1" ;;
    nets) for i in $(seq 1 142); do echo "fault_net_$i"; done >> "$copy/flow/reports/eco3_nets.txt" ;;
    power) set_figure "$copy" power_mw 66.355 ;;
    mean) set_figure "$copy" clock_arrival_clk_func_SS_ns "x + 0.0021" ;;
    leakage) sed -i 's/^\(Sequential *\)[0-9.]*\( mW\)/\10.600\2/' "$copy/checks/vt/leakage_after.txt" ;;
    hashes) awk 'NR == 3 { $1 = (substr($1, 1, 1) == "0" ? "1" : "0") substr($1, 2) } 1' \
              runs/signoff-19/eco2_databases.sha256 > "$copy/hashes"
            hashes="runs/signoff-17/databases.sha256 $copy/hashes" ;;
    slew) sed -i 's/worst slew [0-9.]* ps at \(.*\), 0 over 60 ps/worst slew 60.6 ps at \1, 0 over 60 ps/' \
            "$copy/checks/clock/TT-shift.txt" ;;
    driver) sed -i 's/worst slew [0-9.]* ps at \(.*\), 0 over 60 ps/worst slew 60.6 ps at \1, 1 over 60 ps/' \
              "$copy/checks/clock/drivers-FF-func.txt" ;;
    chain) sed -i 's/^\(chain *3 *clk *\)[0-9]*/\11101/' "$copy/flow/reports/scan_chains.txt" ;;
    frozen) fail_frozen "$copy" ;;
    missing) rm "$copy/checks/vt/after.txt" ;;
  esac
  # shellcheck disable=SC2086
  python3 scripts/release15_targets.py --checks "$copy/checks" --signoff "$copy/so/ksip_eco3" \
    --frozen-signoff "$copy/so/ksip" "$copy/so/ksip_eco1" "$copy/so/ksip_eco2" --flow "$copy/flow" \
    --hashes $hashes > "$copy/out.txt" 2>&1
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
