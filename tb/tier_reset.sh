#!/bin/bash
# Tier reset sweep bench: builds pme_tier_reset_tb with Verilator and runs it
# Usage: tb/tier_reset.sh [BUILD_FOLDER], from the project root
set -u
out=${1:-build/tier_reset}
runs=("+test=tier_reset_edges +seed=1" "+test=tier_reset_edges +seed=2")

mkdir -p "$out"
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-initial unique --x-assign unique --top-module pme_tier_reset_tb --Mdir "$out/obj" -o bench \
  rtl/models/*.sv $sources tb/pme_tier_reset_tb.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  tail -20 "$out/build.log"
  echo "reset sweep bench: the build failed"
  echo "BENCH FAIL"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$out/run.$(echo "$run" | tr -d '+ =').log"
  "$out/obj/bench" $run +step_check +period_ns=1.0 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run (exit $status, $log)"
    grep -m 3 "ERROR" "$log"
    grep "^STEP CHECK" "$log"
  fi
done

echo "reset sweep bench: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "BENCH FAIL"; exit 1; }
echo "BENCH PASS"
