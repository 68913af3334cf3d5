# Routed layout with the libraries of one corner, and its parasitics where SPEF_FILE names them
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
source flow/views_libs.tcl

read_def $::env(DEF_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
}
