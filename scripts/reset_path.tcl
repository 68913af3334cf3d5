# Reset assertion paths to the six gated outputs, clear arcs traced, with extracted parasitics: the
# bounds at SS, and at each corner the tier ports' counting registers against their pins
set extract [expr {[info exists ::env(EXTRACT_SPEF)] && $::env(EXTRACT_SPEF) ne ""}]
foreach name [expr {$extract ? {DEF_FILE} : {DEF_FILE SPEF_FILE}}] {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL reset path: $name is not set or not readable"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) SS
}
set corner $::env(CORNER)
source flow/views_libs.tcl
read_def $::env(DEF_FILE)

# A layout without a sign-off run (EXTRACT_SPEF) is extracted here with the platform's rules.
if {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  read_spef $::env(EXTRACT_SPEF)
} else {
  read_spef $::env(SPEF_FILE)
}

set sdc_mode func
read_sdc constraints/func.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# The registers of a tier port that see its reset as it falls count a handshake at an edge only if
# the reset reaches them later than that edge, counted from the edge at the clock pin: the latest
# arrival at D, plus setup, less the earliest clock arrival at the register. The pins show the valid
# falling no earlier than the earliest fall at the port's driver, from any source. The first must be
# the shorter, so that a command or beat that the pins show not taken is never counted.
set counters {
  ft_rst_n ft_cmd_valid u_ft_port.take_gray*
  ft_rst_n ft_wr_valid u_ft_port.written_gray*
  st_rst_n st_cmd_valid u_st_port.take_gray*
  st_rst_n st_wr_valid u_st_port.written_gray*
}

# The setup time is read back from the bound of constraints/resets.sdc on these paths.
set bound 1000.0

# The sign-off timer leaves the flops' clear arcs out, so there the bound from a reset pin ends at
# the synchronizer. Here they are traced.
set sta_preset_clear_arcs_enabled 1

# Drivers without parasitics, so that a path on an unannotated net fails rather than passes
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
    lappend unannotated $driver
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  puts "FAIL reset path: no count of unannotated drivers in the parasitics report"
  exit 1
}
puts "reset path: $unannotated_count drivers without parasitics in the layout"

set outputs {
  ft_rst_n ft_cmd_valid
  ft_rst_n ft_wr_valid
  st_rst_n st_cmd_valid
  st_rst_n st_wr_valid
  core_rst_n host_req_ready
  core_rst_n remap_valid
}
set failed 0
foreach {pin port} $outputs {
  set paths [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max]
  if {[llength $paths] == 0} {
    puts "FAIL $port: no path from $pin"
    incr failed
    continue
  }
  # A report searches again and frees the path objects, so their figures are read first.
  set path [lindex $paths 0]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  set pins [lmap point $points {get_full_name [get_property $point pin]}]
  report_checks -from [get_ports $pin] -to [get_ports $port] -path_delay max -format full -fields {slew cap fanout} -digits 1
  if {$slack eq "" || abs($slack) > 1e6} {
    puts "FAIL $port: the path from $pin has no bound"
    incr failed
    continue
  }
  set bare {}
  foreach name $pins {
    if {$name in $unannotated} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    puts "FAIL $port: the path from $pin has drivers without parasitics: [join $bare {, }]"
    incr failed
    continue
  }
  set required [expr {$arrival + $slack}]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s %s: from %s, arrival %.1f ps, required %.1f ps, slack %.1f ps" $verdict $port $pin $arrival $required $slack]
  if {$slack < 0} {
    incr failed
  }
}

set total [expr {[llength $outputs] / 2}]

set counted_failed 0
# The paths are read first: asking for a pin's earliest arrival before them stops the timer.
set windows {}
foreach {pin port pattern} $counters {
  set registers [get_cells $pattern]
  if {![llength $registers]} {
    puts "FAIL $port: no register $pattern"
    incr counted_failed
    continue
  }
  set worst ""
  foreach register $registers {
    set name [get_full_name $register]
    set path [lindex [find_timing_paths -from [get_ports $pin] -to [get_pins $name/D] -path_delay max] 0]
    if {$path eq ""} {
      puts "FAIL $port: no path from $pin to $name/D at $corner"
      incr counted_failed
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set setup [expr {$bound - $arrival - [get_property $path slack]}]
    if {$setup < 0 || $setup > 100} {
      puts [format "FAIL %s: setup of %.1f ps read at %s, not under the %.0f ps bound of the reset pins" $port $setup $name $bound]
      incr counted_failed
      continue
    }
    lappend worst [list $name $arrival $setup]
  }
  dict set windows $port $worst
}
# constraints/resets.sdc cuts hold from the reset pins, which also drops their earliest arrivals.
foreach pin {ft_rst_n st_rst_n} {
  unset_path_exceptions -hold -from [get_ports $pin]
}
foreach {pin port pattern} $counters {
  if {![dict exists $windows $port] || ![llength [dict get $windows $port]]} continue
  set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
  set shown [expr {[llength $driver] == 1 ? [get_property $driver arrival_min_fall] : ""}]
  if {$shown eq ""} {
    puts "FAIL $port: no earliest fall at its driver at $corner"
    incr counted_failed
    continue
  }
  set worst ""
  foreach entry [dict get $windows $port] {
    lassign $entry name arrival setup
    set clock [get_property [get_pins $name/CLK] arrival_min_rise]
    set window [expr {$arrival + $setup - $clock}]
    if {$worst eq "" || $window > [lindex $worst 0]} {
      set worst [list $window $name $arrival $setup $clock]
    }
  }
  lassign $worst window name arrival setup clock
  set margin [expr {$shown - $window}]
  set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s %s counted by %s: window %.1f ps (reset at D %.1f + setup %.1f - clock %.1f), pins show it fall from %.1f ps, margin %.1f ps at %s" \
    $verdict $port $name $window $arrival $setup $clock $shown $margin $corner]
  if {$margin < 0} {
    incr counted_failed
  }
}

# A pin that falls just after an edge can still reach a counting register ahead of that edge, and
# stop the count of a command or beat that the pins showed taken before the fall. The block then
# keeps such a host command and offers it again after the reset, which the interface allows for a
# fall up to 100 ps after the edge. The register's hold time is left out.
set after_bound 100.0
foreach {pin port pattern} $counters {
  set worst ""
  foreach register [get_cells $pattern] {
    set name [get_full_name $register]
    set path [lindex [find_timing_paths -from [get_ports $pin] -to [get_pins $name/D] -path_delay min -unconstrained] 0]
    if {$path eq ""} {
      puts "FAIL $port: no earliest path from $pin to $name/D at $corner"
      incr counted_failed
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set after [expr {$clock - $arrival}]
    if {$worst eq "" || $after > [lindex $worst 0]} {
      set worst [list $after $name $arrival $clock]
    }
  }
  if {$worst eq ""} continue
  lassign $worst after name arrival clock
  set verdict [expr {$after <= $after_bound ? "PASS" : "FAIL"}]
  puts [format "%s %s counted by %s: a fall up to %.1f ps after the edge can stop the count (earliest reset at D %.1f, latest clock %.1f), at most %.0f ps at %s" \
    $verdict $port $name $after $arrival $clock $after_bound $corner]
  if {$after > $after_bound} {
    incr counted_failed
  }
}

set counted [expr {[llength $counters] / 3}]
if {$failed || $counted_failed} {
  puts "reset path: $failed of $total outputs and $counted_failed of $counted counting registers failed at $corner"
  exit 1
}
puts "reset path: $total of $total outputs within the bound, $counted of $counted counting registers ahead of their pins at $corner"
