#!/usr/bin/env bash
# Tier reset sweep (pme_tier_reset_tb, test=tier_reset_edges) on a routed netlist in poppy, with an SDF of its own delays
# Usage: tools/reset_sweep.sh NETLIST DEF SPEF OUT_DIR [CORNER], from the project root
set -u
netlist=${1:?usage: reset_sweep.sh NETLIST DEF SPEF OUT_DIR [CORNER]}
def=${2:?usage: reset_sweep.sh NETLIST DEF SPEF OUT_DIR [CORNER]}
spef=${3:?usage: reset_sweep.sh NETLIST DEF SPEF OUT_DIR [CORNER]}
out=${4:?usage: reset_sweep.sh NETLIST DEF SPEF OUT_DIR [CORNER]}
corner=${5:-SS}
seeds=${SWEEP_SEEDS:-1 2}
steps=${SWEEP_STEPS:-64}
extra=${SWEEP_ARGS:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# delays of the layout at the corner
if ! CORNER=$corner DEF_FILE=$def SPEF_FILE=$spef SDF_FILE=$out/$corner.sdf \
    openroad -no_init -threads 4 -exit tests/reset_sweep/write_sdf.tcl > "$out/sdf_$corner.log" 2>&1 \
    || ! grep -q '^write_sdf: .* written' "$out/sdf_$corner.log"; then
  grep -E 'FAIL|Error' "$out/sdf_$corner.log" | head -5
  echo "reset sweep: FAIL, no SDF for $corner"
  exit 1
fi
grep '^write_sdf:' "$out/sdf_$corner.log"

# Mean clock arrival at the registers, from which the port budgets count: the bench moves each
# domain's inputs by it (tb/pme_tb.sv)
mkdir -p "$out/lags/logs"
if ! CORNER=$corner MODE=func DEF_FILE=$def SPEF_FILE=$spef VIEWS_OUT=$out/lags \
    openroad -no_init -threads 4 -exit scripts/clock_arrivals.tcl > "$out/lags_$corner.log" 2>&1; then
  tail -5 "$out/lags_$corner.log"
  echo "reset sweep: FAIL, no clock arrivals for $corner"
  exit 1
fi
lags=
for clock in core ft st; do
  lag=$(awk -v clock=${clock}_clk '$3 == clock { printf "%.4f", $4 / 1000 }' "$out/lags/logs/arrival_func_$corner.tsv")
  if [ -z "$lag" ]; then
    echo "reset sweep: FAIL, no mean arrival of ${clock}_clk at $corner"
    exit 1
  fi
  lags="$lags +${clock}_lag_ns=$lag"
done
echo "input lags at $corner:$lags"

# cell models and the read pointers' flops
if ! python3 tests/reset_sweep/netlist_bench.py "$netlist" "$kit" "$out" --macro-models rtl/models/*.sv \
    > "$out/bench.log" 2>&1; then
  cat "$out/bench.log"
  echo "reset sweep: FAIL, the netlist bench could not be written"
  exit 1
fi
tail -1 "$out/bench.log"

# The bench's clock-gate model stands in for the kit's cell in RTL runs only.
{
  echo "$out/cells.v"
  ls rtl/models/*.sv
  echo "$netlist"
  python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["bench"]["files"] if not f.startswith("tb/cells/")))'
  echo tb/pme_tier_reset_tb.sv
} > "$out/files.f"

# The macros' models have no specify blocks, so their SDF arcs act at their pins. Timing checks are
# written to a report and do not set X, because the first stages of the synchronizers miss setup by
# design and an X there would spread over the block. The report is read per round afterwards.
passed=0
failed=0
for seed in $seeds; do
  log=$out/sim.$corner.seed$seed.log
  start=$(date +%s)
  timeout 3600 poppy sim --timescale 1ns/1ps -incdir "$out" -f "$out/files.f" --top pme_tier_reset_tb -define PME_NETLIST \
    -sdf "max:pme_tier_reset_tb.bench.dut=$out/$corner.sdf" -sdf_mtm max -sdf_macro fakeram7_128x64,fakeregfile_128x64 +neg_tchk \
    -tchk_report "$out/violations.$corner.seed$seed.txt" -initreg random:$seed --seed $seed --threads 4 \
    +test=tier_reset_edges +seed=$seed +steps=$steps $lags $extra > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  python3 tests/reset_sweep/sweep_summary.py "$log" "$out/violations.$corner.seed$seed.txt" \
    > "$out/summary.$corner.seed$seed.txt" 2>&1
  summary=$?
  grep '^FAIL\|^sweep summary' "$out/summary.$corner.seed$seed.txt"
  if [ $status -eq 0 ] && [ $summary -eq 0 ] && grep -qx 'BENCH PASS' "$log"; then
    passed=$((passed + 1))
    echo "pass $corner seed $seed, $steps steps a tier, $seconds s"
  else
    failed=$((failed + 1))
    echo "FAIL $corner seed $seed, $steps steps a tier, $seconds s (exit $status, $log)"
    grep -m 5 'ERROR' "$log"
  fi
done

echo "reset sweep: $passed passed, $failed failed"
[ $failed -eq 0 ]
