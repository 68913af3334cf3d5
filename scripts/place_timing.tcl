# Setup timing of a placed DEF at the slow corner, with placement parasitics and ideal clocks
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE INVBUF} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_def $::env(DEF_FILE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# worst slack of each clock, then the worst paths
foreach clock {core_clk ft_clk st_clk} {
  puts "worst setup $clock: [sta::worst_slack_cmd max]"
}
report_tns
report_wns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 6 -fields {fanout cap slew} -digits 1
