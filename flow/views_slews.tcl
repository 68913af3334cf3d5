# Port slews that the driving cells of a flat SDC (SLEWS_SDC) give, for reading the models' tables
source flow/views_load.tcl
read_sdc $::env(SLEWS_SDC)

set out [open $::env(SLEWS_FILE) w]
foreach port [get_ports *] {
  set row [list [get_full_name $port]]
  foreach name {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend row [get_property $port $name]
  }
  puts $out [join $row \t]
}
close $out
