#!/bin/bash
# Bad input of the tier reset bench's step check: release 1.3's RTL, whose pop falls with the tier reset pin
# Usage: tests/cases/step_check_release13.sh [BUILD_FOLDER], from the project root
set -u
out=$(realpath -m "${1:-build/step_check_case}")
release=72509e3
rm -rf "$out"
mkdir -p "$out/tree/rtl"

# this bench and its script on release 1.3's RTL
cp -r design.json tb "$out/tree/"
cp -r rtl/models "$out/tree/rtl/"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${sources[@]}"; do
  if ! git show "$release:$file" > "$out/tree/$file" 2> /dev/null; then
    echo "step check case: FAIL, $file is not in $release"
    exit 1
  fi
done

(cd "$out/tree" && bash tb/tier_reset.sh "$out/build") > "$out/bench.log" 2>&1
status=$?
cat "$out/bench.log"

caught=1
for seed in 1 2; do
  log=$out/build/run.testtier_reset_edgesseed$seed.log
  for side in ft st; do
    grep -q "ERROR step: u_${side}_fifo.pop changed" "$log" 2> /dev/null || caught=0
  done
done
if [ $status -ne 0 ] && [ $caught -eq 1 ] && grep -qx 'BENCH FAIL' "$out/bench.log"; then
  echo "step check case: caught on release 1.3's RTL"
else
  echo "step check case: FAIL, the step check did not fail both runs on release 1.3's RTL"
  exit 1
fi
