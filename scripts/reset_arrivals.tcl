# Arrival of each reset pin's fall at the registers behind its synchronizers, at SS, clear arcs traced
foreach name {DEF_FILE SPEF_FILE OUT_FILE SUMMARY_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL reset arrivals: $name is not set"
    exit 1
  }
}
foreach name {DEF_FILE SPEF_FILE} {
  if {![file readable $::env($name)]} {
    puts "FAIL reset arrivals: $name $::env($name) is not readable"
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
set ::env(CORNER) SS
source flow/views_libs.tcl
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
set sdc_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# read after the SDC so that the reduced wire models see its drivers and loads, as sign-off does
read_spef $::env(SPEF_FILE)

# The sign-off timer leaves the flops' clear arcs out. Here they are traced.
set sta_preset_clear_arcs_enabled 1

# func.sdc cuts hold from the reset pins, which drops every early path from them. For the early
# arrivals that cut is taken out again and a minimum delay of 0 bounds the same paths.
set reset_pins [get_ports {core_rst_n ft_rst_n st_rst_n}]
unset_path_exceptions -hold -from $reset_pins
set_min_delay 0 -ignore_clock_latency -from $reset_pins

# drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  puts "FAIL reset arrivals: no count of unannotated drivers in the parasitics report"
  exit 1
}
puts "reset arrivals: $unannotated_count drivers without parasitics in the layout"

proc register_group {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  regsub {\.u_icg$} $name {} name
  regsub -all {\[\d+\]\.} $name {[*].} name
  return $name
}

# Each path's end: {register pin arrival}, or the kind of endpoint that is no register input
proc path_end {path} {
  global unannotated
  set points [get_property $path points]
  set pin [get_property [lindex $points end] pin]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list other $name]
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {!(($port eq "D" && [regexp {^(DFF|SDF|ASYNC_DFF)} $cell]) || ($port eq "ENA" && [regexp {^ICG} $cell]))} {
    return [list other $name]
  }
  foreach point $points {
    set through [get_full_name [get_property $point pin]]
    if {[dict exists $unannotated $through]} {
      puts "FAIL reset arrivals: the path to $name passes $through, which has no parasitics"
      exit 1
    }
  }
  set register [string range $name 0 [expr {[string last / $name] - 1}]]
  return [list register $register $port [get_property [lindex $points end] arrival]]
}

set synchronizers {
  core_rst_n u_core_reset_core
  ft_rst_n   u_fast_reset_core
  st_rst_n   u_slow_reset_core
  core_rst_n u_core_reset_fast
  ft_rst_n   u_fast_reset_fast
  st_rst_n   u_slow_reset_fast
  core_rst_n u_core_reset_slow
  ft_rst_n   u_fast_reset_slow
  st_rst_n   u_slow_reset_slow
}

set ps [sta::time_sta_ui 1e-12]
set table [open $::env(OUT_FILE) w]
puts $table "source\tregister\tpin\tmin_ps\tmax_ps"
set summary [dict create]
set failed 0
foreach {pin sync} $synchronizers {
  set stage2 {}
  foreach cell [get_cells -quiet "$sync.stage2*"] {
    if {[regexp {^(DFF|ASYNC_DFF)} [get_property $cell ref_name]]} {
      lappend stage2 $cell
    }
  }
  if {[llength $stage2] != 1} {
    puts "FAIL reset arrivals: $sync has [llength $stage2] last-stage flops"
    exit 1
  }
  set stage2_out [get_pins -of_objects [lindex $stage2 0] -filter "direction == output"]

  # earliest and latest arrival per register input, over both edges at the pin
  set arrivals [dict create]
  set others [dict create]
  foreach delay {min max} {
    set paths [find_timing_paths -fall_from [get_ports $pin] -through $stage2_out -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 2 -unique_edges_to_endpoint]
    foreach path $paths {
      set end [path_end $path]
      if {[lindex $end 0] ne "register"} {
        dict set others [lindex $end 1] 1
        continue
      }
      lassign $end kind register port arrival
      set arrival [expr {$arrival / $ps}]
      set key [list $register $port]
      if {![dict exists $arrivals $key $delay]} {
        dict set arrivals $key $delay $arrival
      } elseif {$delay eq "min"} {
        dict set arrivals $key min [expr {min($arrival, [dict get $arrivals $key min])}]
      } else {
        dict set arrivals $key max [expr {max($arrival, [dict get $arrivals $key max])}]
      }
    }
  }
  if {![dict size $arrivals]} {
    puts "FAIL reset arrivals: the fall of $pin reaches no register through $sync"
    incr failed
    continue
  }

  foreach key [lsort [dict keys $arrivals]] {
    lassign $key register port
    if {![dict exists $arrivals $key min] || ![dict exists $arrivals $key max]} {
      puts "FAIL reset arrivals: $register/$port has only one of the early and late paths from $sync"
      incr failed
      continue
    }
    set early [dict get $arrivals $key min]
    set late [dict get $arrivals $key max]
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $sync $register $port $early $late]
    set group [list $pin $sync [register_group $register]]
    if {![dict exists $summary $group]} {
      dict set summary $group [list 0 $early $late]
    }
    lassign [dict get $summary $group] count low high
    dict set summary $group [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
  }
  set other_text [expr {[dict size $others] ? " and also [join [lsort [dict keys $others]] {, }]" : ""}]
  puts "reset arrivals: $pin through $sync reaches [dict size $arrivals] register inputs$other_text"
}
close $table

set out [open $::env(SUMMARY_FILE) w]
puts $out "reset_pin\tsource\tregister_group\tpins\tmin_ps\tmax_ps"
dict for {group values} $summary {
  lassign $group pin sync name
  lassign $values count low high
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f" $pin $sync $name $count $low $high]
}
close $out

if {$failed} {
  puts "reset arrivals: $failed failures"
  exit 1
}
puts "reset arrivals: [dict size $summary] register groups written to $::env(SUMMARY_FILE)"
