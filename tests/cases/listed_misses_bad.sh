#!/usr/bin/env bash
# Bad inputs of scripts/listed_misses.py, each made from a real check-floorplan log and the open-items
# list: every one must make it fail.
# usage: listed_misses_bad.sh LOG PENDING OUT_DIR
set -u
log=${1:?usage: listed_misses_bad.sh LOG PENDING OUT_DIR}
pending=${2:?usage: listed_misses_bad.sh LOG PENDING OUT_DIR}
out=${3:?usage: listed_misses_bad.sh LOG PENDING OUT_DIR}
mkdir -p "$out"
status=0
grep -q '^FAIL ' "$log" && status=1
if ! grep -q '^PASS aspect_ratio: ' "$log"; then
  echo "listed-misses cases: FAIL, the log has no PASS aspect_ratio line to work from"
  exit 1
fi

# no row for the failing target
grep -v '^check-floorplan:' "$pending" > "$out/no_rows.pending"
# a failing target one hundredth of a point worse than the row lists
awk '/^FAIL utilization: start/ {
       match($0, /start [0-9.]+ %/); v = substr($0, RSTART + 6, RLENGTH - 8) + 0.01
       $0 = "FAIL utilization: start " sprintf("%.2f", v) " %" substr($0, RSTART + RLENGTH) }
     { print }' "$log" > "$out/changed_figure.log"
# the summary line gone, as from a check that stopped
grep -v '^[0-9]* passed, [0-9]* failed$' "$log" > "$out/no_summary.log"
# a row for a target that passes
{ cat "$pending"; echo "check-floorplan:aspect_ratio    a stale row"; } > "$out/stale_row.pending"
# a FAIL line that the summary does not count
{ cat "$log"; echo "FAIL halo_rows: an extra line"; } > "$out/uncounted.log"

failed=0
run_case() {
  local name=$1 case_log=$2 case_pending=$3
  if python3 scripts/listed_misses.py check-floorplan "$case_log" $status "$case_pending" > "$out/$name.out" 2>&1; then
    echo "case $name: FAIL, the reader passed a bad input"
    failed=$((failed + 1))
  else
    echo "case $name: caught: $(grep -m1 'FAIL' "$out/$name.out" | cut -c1-150)"
  fi
}
run_case no_rows "$log" "$out/no_rows.pending"
run_case changed_figure "$out/changed_figure.log" "$pending"
run_case no_summary "$out/no_summary.log" "$pending"
run_case stale_row "$log" "$out/stale_row.pending"
run_case uncounted "$out/uncounted.log" "$pending"
echo "listed-misses cases: $((5 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
