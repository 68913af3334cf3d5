#!/usr/bin/env bash
# CI: bench and mutants on the RTL, the flow to global placement with its checks, equivalence of the
# placed netlist, and the early sign-off of the placed layout. Every step runs; any failure fails CI.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -40 "$out.log"
  # --only and --early give PARTIAL at best; FAIL or ERROR is a failure whatever the exit status
  grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$out.log" && [ $status -eq 0 ]
}

mkdir -p build/signoff
step "function (lock, design, bench, coverage, mutants)" signoff_step signoff/pme_top.toml build/signoff/ci-function \
  --only lock,design,bench,coverage,mutants
step "core reset reaching the tier sides late (reset lag bench)" bash tb/reset_lag.sh build/reset_lag
step "no control output unknown after reset (four-state)" make --no-print-directory xprop
step "four-state check fails on a register without reset" make --no-print-directory xprop-case
step "flow to global placement with its checks" make --no-print-directory flow-ci
step "flow checks fail on bad inputs" make --no-print-directory flow-ci-cases
# A failing target passes only as a listed miss in signoff/pending, at the figure that the check gives
# (start utilization at release 1.3's frozen outline).
step "floorplan and scan targets, failing ones only as listed misses" make --no-print-directory floorplan-targets
step "listed misses fail on bad inputs" make --no-print-directory floorplan-targets-cases
step "floorplan and scan checks fail on bad inputs" make --no-print-directory check-floorplan-cases
step "equivalence of the placed netlist with the RTL" make --no-print-directory equiv
step "equivalence fails on a changed gate" make --no-print-directory equiv-cases
step "early sign-off of the placed layout" signoff_step signoff/pme_top.toml build/signoff/ci-early --early build/pme_top/results/asap7/pme_top/base/3_3_place_gp.odb.def

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
