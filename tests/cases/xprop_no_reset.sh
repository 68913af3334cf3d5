#!/usr/bin/env bash
# Bad input for the four-state check: a copy of the RTL whose descriptor count has lost its reset,
# so the count, and through it host_req_ready, stays unknown.
# The check must fail on it.
set -u
copy=build/xprop_case/rtl
rm -rf build/xprop_case
mkdir -p "$copy"
cp -r rtl/. "$copy"
sed -i "s/      count         <= '0;/      count         <= count;/" "$copy/desc_queue.sv"
grep -q "count         <= count;" "$copy/desc_queue.sv" || { echo "xprop case: the edit did not apply"; exit 1; }
if bash tools/xprop.sh "$copy" build/xprop_case/out; then
  echo "xprop case: FAIL, the check passed on a descriptor count without reset"
  exit 1
fi
echo "xprop case: caught"
