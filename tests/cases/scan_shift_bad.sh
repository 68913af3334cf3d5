#!/usr/bin/env bash
# Bad input for the scan shift check: a copy of the chain map in which chain 5 has lost its last
# flop and chain 9 has two neighbours swapped. Both chains must fail.
# Arguments: the routed netlist, its chain map, then the check's command.
set -u
netlist=${1:?usage: scan_shift_bad.sh NETLIST CHAIN_MAP CHECK...}
chain_map=${2:?usage: scan_shift_bad.sh NETLIST CHAIN_MAP CHECK...}
shift 2
out=build/scan_shift/case
rm -rf "$out"
mkdir -p "$out"

awk -F'\t' -v OFS='\t' '
  NR == FNR && $1 == 5 { last = $2 }
  NR == FNR && $1 == 9 && $2 == 300 { first = $3 }
  NR == FNR && $1 == 9 && $2 == 301 { second = $3 }
  NR == FNR { next }
  $1 == 5 && $2 == last { next }
  $1 == 9 && $2 == 300 { $3 = second }
  $1 == 9 && $2 == 301 { $3 = first }
  { print }
' "$chain_map" "$chain_map" > "$out/scan_chains.tsv"

if [ "$(wc -l < "$out/scan_chains.tsv")" -ne $(( $(wc -l < "$chain_map") - 1 )) ] \
    || cmp -s <(grep -P '^9\t30[01]\t' "$chain_map" | cut -f3) <(grep -P '^9\t30[01]\t' "$out/scan_chains.tsv" | cut -f3); then
  echo "scan shift case: the edit did not apply"
  exit 1
fi

"$@" "$netlist" "$out/scan_chains.tsv" "$out/run" > "$out/check.log" 2>&1
status=$?
grep -E '^(FAIL|scan shift:)' "$out/check.log"
if [ $status -ne 0 ] && grep -q '^FAIL chain  5:' "$out/check.log" && grep -q '^FAIL chain  9:' "$out/check.log"; then
  echo "scan shift case: caught"
else
  echo "scan shift case: FAIL, the check did not fail on both chains"
  exit 1
fi
