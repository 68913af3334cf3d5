# Clock latency by mode, for the step's log: the trees as the estimate sees them in functional mode
# and in shift, at the register and macro clock pins of each clock. The flow's SDC leaves the modes
# open, so each is set up here by case analysis as its sign-off SDC does, and taken off again.
proc set_mode_case {mode} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_mode scan_clk}]
  } else {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports {core_clk ft_clk st_clk}]
  }
}

proc unset_mode_case {} {
  unset_case_analysis [get_ports {scan_mode scan_clk core_clk ft_clk st_clk}]
}

# Late arrivals at the register clock pins (macros included, clock gates left out) of each clock in
# the mode now set, as a dict of clock name to {count sum latest earliest_early}.
proc register_latency {} {
  set table [dict create]
  foreach pin [concat [all_registers -clock_pins] [get_pins *.u_macro/*clk]] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || abs($late) > 1e6 || abs($early) > 1e6} continue
    set clock [get_name $clocks]
    if {![dict exists $table $clock]} {
      dict set table $clock [list 0 0.0 $late $early]
    }
    lassign [dict get $table $clock] count sum latest earliest
    dict set table $clock [list [incr count] [expr {$sum + $late}] [expr {max($latest, $late)}] [expr {min($earliest, $early)}]]
  }
  return $table
}

proc report_tree_latency {label} {
  foreach mode {func shift} {
    set_mode_case $mode
    dict for {clock entry} [register_latency] {
      lassign $entry count sum latest earliest
      puts [format "%s latency (%s): %s at %d pins, late mean %.1f, latest %.1f, earliest early %.1f ps, spread %.1f ps" \
        $label $mode $clock $count [expr {$sum / $count}] $latest $earliest [expr {$latest - $earliest}]]
    }
    foreach pin [get_pins *.u_macro/*clk] {
      set late [get_property $pin arrival_max_rise]
      if {$late ne "" && abs($late) < 1e6} {
        puts [format "%s latency (%s): %s %.1f ps" $label $mode [get_full_name $pin] $late]
      }
    }
    unset_mode_case
  }
}
