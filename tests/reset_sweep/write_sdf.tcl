# SDF of a routed layout at one corner, from its DEF and extracted parasitics, in functional mode
foreach name {DEF_FILE SPEF_FILE SDF_FILE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL write_sdf: $name is not set"
    exit 1
  }
}
foreach name {DEF_FILE SPEF_FILE} {
  if {![file readable $::env($name)]} {
    puts "FAIL write_sdf: $::env($name) is not readable"
    exit 1
  }
}

# technology, cells and macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
source flow/views_libs.tcl

# layout and wires
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set sdc_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Drivers without parasitics are written with wire delays of zero, so their count goes into the log.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL write_sdf: no count of unannotated drivers in the parasitics report"
  exit 1
}
puts "write_sdf: $unannotated drivers without parasitics"

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_FILE)
puts "write_sdf: $::env(CORNER) corner written to $::env(SDF_FILE)"
