# The views as an integrating timer reads them, in one mode (MODE, and SPEF_CORNERS for the parasitics)
source flow/views_libs.tcl
puts "views-read: kit libraries"

set views $::env(VIEWS_OUT)
set mode $::env(MODE)
read_verilog $views/pme_top.v
link_design pme_top
puts "views-read: netlist"

foreach name $::env(SPEF_CORNERS) {
  read_spef $views/pme_top_$name.spef
  puts "views-read: spef $name"
}

read_sdc $views/pme_top_$mode.sdc
puts "views-read: sdc $mode"

foreach name {SS TT FF} {
  read_liberty $views/pme_top_${mode}_$name.lib
  puts "views-read: lib ${mode}_$name"
}
