#!/usr/bin/env bash
# Bad inputs for the overflow check: copies of the global-routing log with one more track than the
# bound, or with edges short of real tracks, at the end of the congestion passes, and one without any
# overflow figure. Each must fail.
set -u
log=${1:?usage: route_overflow_case.sh GRT_LOG}
out=build/route_overflow_case
mkdir -p "$out"
failed=0

edit_last() {
  awk -v from="$1" -v to="$2" '/GRT-0752/ {done = 1} !done && /GRT-9038\] Overflow: / {last = NR} {lines[NR] = $0}
    END {for (i = 1; i <= NR; i++) {if (i == last) sub(from, to, lines[i]); print lines[i]}}' "$log"
}
edit_last "Overflow: [0-9]+ tracks" "Overflow: 229 tracks" > "$out/over.log"
edit_last "[0-9]+ edges short of tracks" "3 edges short of tracks" > "$out/short.log"
grep -v 'GRT-9038' "$log" > "$out/missing.log"
for case in over short missing; do
  if bash tools/route_overflow.sh "$out/$case.log" 228 > "$out/$case.out" 2>&1; then
    echo "route overflow case $case: FAIL, the check passed"
    failed=$((failed + 1))
  else
    echo "route overflow case $case: caught: $(grep '^FAIL' "$out/$case.out")"
  fi
done
[ $failed -eq 0 ]
