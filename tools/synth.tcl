# Synthesis of pme_top at the slow corner, run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Standard cells at SS, RVT first (it sets the time unit) and LVT; SLVT is left to timing repair.
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# macros last: they only have a typical view
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Flops without a scan twin are barred so that every register can be swapped after the floorplan
# (DFFHQx4 and DFFLQx4 have Q where the SDF cells have QN). DFFASRHQNx1 stays allowed because
# reset_sync needs its asynchronous clear, and those few flops stay off the chains.
# Scan flops and clock gates come only from the RTL's wrappers and the scan swap, latches only from stitching.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written, so that equivalence and the RTL check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top pme_top -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay as instantiated, also one whose enable is tied on. Before synthesis the filter
# warns that registers have no cell yet (SDC-002), which is expected here.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/pme_top.v
