#!/usr/bin/env bash
# Own check: the global router's overflow at the end of its congestion passes, read from the flow's
# 5_1_grt.log (laypnr's GRT-9038 lines), against the release's bound, and the gcell edges short of
# real tracks there, which must be none
# usage: route_overflow.sh GRT_LOG [MAX_TRACKS]
set -u
log=${1:?usage: route_overflow.sh GRT_LOG [MAX_TRACKS]}
bound=${2:-228}
if [ ! -s "$log" ]; then
  echo "FAIL overflow: no global-routing log $log"
  echo "0 passed, 1 failed"
  exit 1
fi

# The congestion passes end before the first incremental reroute (GRT-0752) of the repair steps.
line=$(awk '/GRT-0752/ {exit} /GRT-9038\] Overflow: / {last = $0} END {print last}' "$log")
tracks=$(echo "$line" | sed -n 's/.*GRT-9038\] Overflow: \([0-9][0-9]*\) tracks on .*/\1/p')
short=$(echo "$line" | sed -n 's/.*GRT-9038\] Overflow: .*, \([0-9][0-9]*\) edges short of tracks\..*/\1/p')
if [ -z "$tracks" ] || [ -z "$short" ]; then
  echo "FAIL overflow: no overflow figure of the congestion passes in $log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
if [ "$tracks" -le "$bound" ]; then
  echo "PASS overflow: $tracks tracks after the congestion passes (at most $bound)"
  passed=$((passed + 1))
else
  echo "FAIL overflow: $tracks tracks after the congestion passes (at most $bound)"
  failed=$((failed + 1))
fi
# overflow against the adjusted capacity alone leaves the detailed router real tracks
if [ "$short" -eq 0 ]; then
  echo "PASS short_edges: $short gcell edges short of real tracks after the congestion passes"
  passed=$((passed + 1))
else
  echo "FAIL short_edges: $short gcell edges short of real tracks after the congestion passes (none allowed)"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
