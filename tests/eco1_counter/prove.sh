#!/bin/bash
# FORMAL PROOF OF RESULT_STALL_COUNT (release 1.3)
# Proves result_stall_props.sv on the patched ksip_regs (build/eco1/src/rtl) by k-induction with
# SymbiYosys, and then runs the same proof on three mutants of the counter, each of which must be
# refused with a failed assertion:
#   high_half  bits 31 to 16 never change
#   saturate   the counter stops at 2^32 - 1 instead of wrapping
#   clear      CLEAR also resets the counter
# Usage: prove.sh RTL_DIR OUT_DIR. Writes OUT_DIR/report.txt; exits 1 unless the proof passes and
# every mutant is refused, and 1 on anything that can't be run or read.
set -u
rtl=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
report=$out/report.txt
: > "$report"
status=0

for tool in sby yosys yices-smt2 python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" | tee -a "$report"
    exit 1
  fi
done

# One proof in its own folder: $1 name, $2 mutant (or "none")
prove() {
  local name=$1 mutant=$2 dir=$out/$1
  mkdir -p "$dir"
  cp "$rtl/ksip_regs.sv" "$rtl/ksip_clock_gate.sv" "$here/icg_model.sv" "$here/result_stall_props.sv" "$dir/"
  if [ "$mutant" != none ]; then
    python3 - "$dir/ksip_regs.sv" "$mutant" <<'PY' || return 2
import sys
path, mutant = sys.argv[1], sys.argv[2]
text = open(path).read()
edits = {
    "high_half": [("result_stall_count <= result_stall_count + 32'd1;",
                   "result_stall_count <= {result_stall_count[31:16], result_stall_count[15:0] + 16'd1};")],
    "saturate": [("result_stall_count <= result_stall_count + 32'd1;",
                  "result_stall_count <= (&result_stall_count) ? result_stall_count : result_stall_count + 32'd1;")],
    "clear": [(".enable      (result_stall_event | reset),",
               ".enable      (result_stall_event | reset | clear_request),"),
              ("always_ff @(posedge result_stall_clk) begin\n    if (reset)",
               "always_ff @(posedge result_stall_clk) begin\n    if (reset | clear_request)")],
}
for old, new in edits[mutant]:
    if text.count(old) != 1:
        sys.exit(f"mutant {mutant}: '{old}' found {text.count(old)} times")
    text = text.replace(old, new)
open(path, "w").write(text)
PY
  fi
  cat > "$dir/proof.sby" <<SBY
[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top ksip_regs ksip_regs.sv ksip_clock_gate.sv icg_model.sv result_stall_props.sv
prep -top ksip_regs

[files]
ksip_regs.sv
ksip_clock_gate.sv
icg_model.sv
result_stall_props.sv
SBY
  (cd "$dir" && timeout 600 sby -f proof.sby > sby.log 2>&1)
  local rc=$?
  if grep -q "DONE (PASS, rc=0)" "$dir/sby.log" && [ $rc -eq 0 ]; then
    return 0
  elif grep -q "failed assertion" "$dir/sby.log" && grep -Eq "DONE \((FAIL|UNKNOWN)" "$dir/sby.log"; then
    return 1
  fi
  return 2
}

prove proof none
case $? in
  0) echo "PASS: proof by k-induction (depth 4) on $rtl/ksip_regs.sv" | tee -a "$report" ;;
  1) echo "FAIL: the proof failed an assertion, see $out/proof/sby.log" | tee -a "$report"; status=1 ;;
  *) echo "FAIL: the proof did not run to a verdict, see $out/proof/sby.log" | tee -a "$report"; status=1 ;;
esac

for mutant in high_half saturate clear; do
  prove $mutant $mutant
  case $? in
    0) echo "FAIL: mutant $mutant was proven, so the proof does not see it" | tee -a "$report"; status=1 ;;
    1) echo "PASS: mutant $mutant refused with a failed assertion" | tee -a "$report" ;;
    *) echo "FAIL: mutant $mutant did not run to a verdict, see $out/$mutant/sby.log" | tee -a "$report"; status=1 ;;
  esac
done

[ $status -eq 0 ] && echo "PASS" | tee -a "$report" || echo "FAIL" | tee -a "$report"
exit $status
