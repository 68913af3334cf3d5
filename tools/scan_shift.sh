#!/usr/bin/env bash
# Scan shift of a routed netlist ($1) with its chain map ($2) in poppy, into the folder $3
set -u
netlist=${1:?usage: scan_shift.sh NETLIST CHAIN_MAP OUT_DIR}
chain_map=${2:?usage: scan_shift.sh NETLIST CHAIN_MAP OUT_DIR}
out=${3:?usage: scan_shift.sh NETLIST CHAIN_MAP OUT_DIR}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

if ! python3 scripts/scan_shift_bench.py "$netlist" "$chain_map" "$kit" "$out" \
    --macro-models rtl/models/*.sv > "$out/bench.log" 2>&1; then
  cat "$out/bench.log"
  echo "scan shift: FAIL, the bench could not be written"
  exit 1
fi

# The kit's specify blocks hold zero delays and timing checks only, so they are left out.
printf '%s\n' "$out/cells.v" rtl/models/*.sv "$netlist" tests/scan/scan_shift_tb.sv > "$out/files.f"
timeout 600 poppy sim -nospecify --timescale 1ns/1ps -incdir "$out" -f "$out/files.f" --top scan_shift_tb \
  --threads 4 > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) chain|^scan shift:' "$out/sim.log"

chains=$(grep -c '^netlist: chain' "$out/bench.log")
passed=$(grep -c '^PASS chain' "$out/sim.log")
if [ $status -ne 0 ] || [ "$passed" -ne "$chains" ] || ! grep -q '^scan shift: PASS' "$out/sim.log"; then
  grep -q '^scan shift:' "$out/sim.log" || tail -5 "$out/sim.log"
  echo "scan shift: FAIL, $passed of $chains chains passed (simulator exit $status)"
  exit 1
fi
