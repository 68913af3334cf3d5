#!/usr/bin/env bash
# Four-state simulation of pme_top after reset; $1 is the RTL folder (default rtl), $2 the output folder.
set -u
rtl=${1:-rtl}
out=${2:-build/xprop}
mkdir -p "$out"
ls "$rtl"/*.sv "$rtl"/models/*.sv > "$out/files.f"
echo tb/cells/ICGx1_ASAP7_75t_R.sv >> "$out/files.f"
echo tests/xprop/pme_xprop_tb.sv >> "$out/files.f"
poppy sim -f "$out/files.f" --top pme_xprop_tb --threads 4 > "$out/xprop.log" 2>&1
status=$?
tail -5 "$out/xprop.log"
[ $status -eq 0 ] && grep -q '^XPROP PASS' "$out/xprop.log"
