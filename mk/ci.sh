#!/usr/bin/env bash
# checks of every landing; prints one line a check and a closing count
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# a sign-off run passes unless its verdict is FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log.out" && [ $status -eq 0 ]
}

# the floorplan check must reject a bank with one register file flipped, and for that file's orientation
flipped_macro() {
  local good=build/cwa_bank/3_3_place.def
  local bad=build/ci/flipped.def
  local report=build/ci/flipped.txt
  local name
  name=$(awk '/fakeregfile_64x64/ && / FN / { print $2; exit }' "$good")
  if [ -z "$name" ]; then
    echo "no mirrored register file to flip"
    return 1
  fi
  awk -v name="$name" '$2 == name { sub(/ FN /, " N ") } { print }' "$good" > "$bad"
  python3 flow/check_floorplan.py --settings flow/cwa_bank.tcl --def "$bad" > "$report"
  local status=$?
  grep -v '^ok' "$report"
  if [ "$status" -ne 1 ]; then
    echo "the check ended with status $status, not 1"
    return 1
  fi
  if ! grep -qF "FAIL $name (N) has its pins on a channel" "$report"; then
    echo "the check did not fault the orientation of $name"
    return 1
  fi
}

# the gate count must reject a bank whose first register file's read clock hangs on the clock port
ungated_macro() {
  local good=build/cwa_bank/3_3_place.v
  local bad=build/ci/ungated.v
  local report=build/ci/ungated.txt
  python3 checks/gated_macros.py --netlist "$good" --expect 18 > build/ci/gated.txt || { cat build/ci/gated.txt; return 1; }
  awk '!done && /fakeregfile_64x64/ { found = 1 } found && /\.rclk\(/ { sub(/\.rclk\([^)]*\)/, ".rclk(clk)"); found = 0; done = 1 } { print }' \
    "$good" > "$bad"
  python3 checks/gated_macros.py --netlist "$bad" --expect 18 > "$report"
  local status=$?
  grep -v '^ok' "$report"
  if [ "$status" -ne 1 ]; then
    echo "the check ended with status $status, not 1"
    return 1
  fi
  if ! grep -q '^FAIL .*/rclk on net clk, an ungated net of the clock' "$report"; then
    echo "the check did not fault the ungated read clock"
    return 1
  fi
}

# the reset-term check must reject the top's netlist with one held configuration bit fed through an OR with the
# fabric reset synchronizer's output
reset_term_added() {
  local good=build/cwa_top/1_synth.v
  local bad=build/ci/reset_term.v
  local report=build/ci/reset_term.txt
  python3 checks/reset_terms.py --netlist "$good" --expect-sources 3 > build/ci/reset_terms.txt \
    || { cat build/ci/reset_terms.txt; return 1; }
  python3 - "$good" "$bad" <<'EDIT' || return 1
import re
import sys
source = open(sys.argv[1]).read()
pattern = re.compile(r"(\\u_backend\.u_config_cdc\.hold_threshold_q\[0\]\S*\s*\((?:[^;]*?))\.D\((\S+)\)")
match = pattern.search(source)
if not match:
    sys.exit("no hold_threshold_q[0] register with a D pin in the netlist")
net = match.group(2)
source = source[:match.start()] + match.group(1) + ".D(ci_reset_term)" + source[match.end():]
extra = ("  wire ci_reset_term;\n"
         "  OR2x2_ASAP7_75t_R ci_reset_or (\n"
         "    .A(\\u_backend.u_fabric_reset_sync.functional_term ),\n"
         f"    .B({net}),\n"
         "    .Y(ci_reset_term)\n"
         "  );\n")
source = source.replace("endmodule", extra + "endmodule", 1)
open(sys.argv[2], "w").write(source)
EDIT
  python3 checks/reset_terms.py --netlist "$bad" --expect-sources 3 > "$report"
  local status=$?
  grep -v '^  port' "$report" | grep -v '^ok'
  if [ "$status" -ne 1 ]; then
    echo "the check ended with status $status, not 1"
    return 1
  fi
  if ! grep -q '^  FAIL u_backend.u_config_cdc.hold_threshold_q\[0\]' "$report"; then
    echo "the check did not list the held bit"
    return 1
  fi
}

# the final revision's 8-lane bench must fail on a copy of its sources whose slicer ends each block at slice 0
# (the last slice's index written as SLICES - 0), a fault that no 16-lane run can reach
slicer_fault() {
  local good=build/final/lanes8
  local tree=build/ci/slicer_fault
  local file=rtl/codec/cwa_codec_slicer.sv
  local log=build/ci/slicer_fault.txt
  if [ ! -f "$good/$file" ]; then
    echo "no 8-lane copy of the final sources in $good"
    return 1
  fi
  rm -rf "$tree" && mkdir -p "$tree" && cp -r "$good/rtl" "$good/tb" "$good/model" "$tree/" || return 1
  sed -i "s/slice_q == SLICE_BITS'(SLICES - 1);/slice_q == SLICE_BITS'(SLICES - 0);/" "$tree/$file"
  local changed
  changed=$(diff "$good/$file" "$tree/$file" | grep -c '^[<>]')
  if [ "$changed" != 2 ]; then
    echo "the fault changed $changed lines of $file, not one"
    return 1
  fi
  make --no-print-directory tree-bench TREE="$tree" TREE_DESIGN=designs/final/cwa_top.json THREADS="$threads" > "$log" 2>&1
  local status=$?
  grep '^tree-bench:\|^FAIL\|^PASS' "$log"
  if [ "$status" -eq 0 ]; then
    echo "the bench passed with the fault"
    return 1
  fi
  if ! grep -q '^tree-bench: [0-9]* passed, [1-9][0-9]* failed$' "$log" || ! grep -q '^ERROR: cycle' "$tree"/bench/*.log; then
    echo "the bench did not fail on a check of its own"
    return 1
  fi
}

mkdir -p build/ci

for level in cwa_top cwa_bank cwa_codec; do
  checks=lock,design,bench
  if [ "$level" = cwa_top ] && [ -z "${CI_NO_MUTANTS:-}" ]; then
    checks=$checks,mutants
  fi
  step "function-$level" signoff_step "build/ci/function-$level" "signoff/$level.toml" --only "$checks" --out "build/signoff/ci-$level" -j "$threads"
done

step bank-flow make bank-ci THREADS="$threads"
step bank-equivalence make bank-equiv THREADS="$threads"
step bank-floorplan-rejects-flip flipped_macro
step bank-gates-reject-ungated-file ungated_macro
step bank-early signoff_step build/ci/bank-early signoff/cwa_bank.toml --early build/cwa_bank/3_3_place.def --out build/signoff/early-cwa_bank -j "$threads"
step codec-flow make codec-ci THREADS="$threads"
step codec-equivalence make codec-equiv THREADS="$threads"
step codec-early signoff_step build/ci/codec-early signoff/cwa_codec.toml --early build/cwa_codec/3_3_place.def --out build/signoff/early-cwa_codec -j "$threads"
step top-flow make top-check bank-abstract codec-abstract THREADS="$threads"
step top-reset-terms-reject-added-term reset_term_added
step partition-own-checks make -k bank-own-checks codec-own-checks THREADS="$threads"
step scan-shift-bank make scan-shift-sim LEVEL=cwa_bank THREADS="$threads"
step scan-shift-codec make scan-shift-sim LEVEL=cwa_codec THREADS="$threads"
step four-state make four-state-sim THREADS="$threads"
step final-bench make final-bench THREADS="$threads"
step probe-count make probe-count-sim final-probe-count-sim THREADS="$threads"
step lanes8-bench make lanes8-bench final-lanes8-bench THREADS="$threads"
step lanes8-bench-rejects-slicer-fault slicer_fault
step top-early signoff_step build/ci/top-early signoff/cwa_top.toml --early build/cwa_top/3_3_place.def --out build/signoff/early-cwa_top -j "$threads"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
