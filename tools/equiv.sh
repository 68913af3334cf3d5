#!/bin/bash
# Equivalence of the placed, scan-stitched netlist with the RTL, by eqcheck
# usage: tools/equiv.sh WORK_DIR PLACED_DB STAGES_DIR RTL_FILES..
set -euo pipefail

work=$1
placed=$(realpath "$2")
stages=$3
shift 3
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
threads=${NUM_CORES:-8}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder with every input one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram7_128x64.lib")

# eqcheck reads plain Liberty, so the packed ones are unpacked into the work folder.
plain_libs=()
for lib in "${libs[@]}"; do
  if [[ $lib == *.gz ]]; then
    plain=$work/in/$(basename "${lib%.gz}")
    gunzip -c "$lib" > "$plain"
    plain_libs+=("$plain")
  else
    plain_libs+=("$lib")
  fi
done

# Netlist of the placed database, and a copy without scan_out, which the RTL ties low. Taps and
# other cells without logic stay out of both.
# EQUIV_EDIT names a script that changes the design before it is written, for the bad inputs of
# tests/cases.
cat > "$work/in/write_netlist.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
if {[info exists ::env(EQUIV_EDIT)]} {
  source \$::env(EQUIV_EDIT)
}
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [\$master getMasters] {
    if {[string match TAPCELL* [\$cell getName]] || [string match FILLER* [\$cell getName]] || [string match DECAP* [\$cell getName]]} {
      lappend physical [\$cell getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/in/netlist.v
foreach bterm [\$block getBTerms] {
  if {[string match {scan_out*} [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog -remove_cells \$physical $work/in/netlist_no_scan_out.v
EOF
laypnr -threads "$threads" -exit "$work/in/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { tail -20 "$work/write_netlist.log"; exit 1; }

# reference from the RTL, without the scan outputs
gatesyn ref --top pme_top --threads "$threads" $(printf -- '--lib %s ' "${plain_libs[@]}") \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/reference.v" \
  "${rtl[@]}" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

# The scan chains are compared in functional mode only, with scan_en and scan_mode held at 0.
# control_rule is off because of the three functional clocks, so glitches and crossings are left to
# the sign-off crossing check.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist_no_scan_out.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'pme_top'"
  echo "verilog_design2_top: 'pme_top'"
  echo "liberty_files: [$(printf "'%s', " "${plain_libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [core_clk, ft_clk, st_clk, scan_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  # the specification's 16 clock cycles with every reset asserted
  echo "reset: {core_rst_n: 0, ft_rst_n: 0, st_rst_n: 0}"
  echo "reset_cycles: 16"
  if [[ -d $stages ]]; then
    rm -rf "$work/in/stages"
    cp -r "$stages" "$work/in/stages"
    echo "hints: ['in/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -15 eqcheck.out
if [[ $status -ne 0 ]]; then
  echo "equivalence: FAIL (eqcheck exit $status; 1 is a difference, 2 no answer, 3 to 5 a refused input or a tool fault)"
  exit 1
fi
echo "equivalence: PASS"
