# Input checks of the block against the input slew: each input's setup and hold check, as the model
# session computes them (flow/views_arcs.tcl), at every slew of SLEWS (ps), for one mode and corner.
# scripts/slew_bend.py compares them with the straight lines that a top reads between the models'
# table points. Run from the project's root with DEF_FILE, SPEF_FILE, VIEWS_OUT, CORNER, MODE, SLEWS
# and BEND_OUT set; BEND_PORTS, where set, names the inputs to time (patterns), else every input.
source flow/views_load.tcl
set mode $::env(MODE)
read_sdc $::env(VIEWS_OUT)/logs/model_${mode}_$corner.sdc
read_sdc constraints/views_model.sdc

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set inputs {}
set candidates [expr {[info exists ::env(BEND_PORTS)] ? [get_ports $::env(BEND_PORTS)] : [all_inputs]}]
foreach port $candidates {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

set out [open $::env(BEND_OUT) w]
puts $out [join {slew port data check clock edge value} \t]
foreach slew $::env(SLEWS) {
  set_input_transition $slew $inputs
  set rows 0
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      array unset timer
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 \
                          -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || [$path_end is_path_delay]} continue
        set points [get_property $path_end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set margin [expr {[$path_end margin] * 1e12}]
        set latency [expr {[$path_end target_clk_delay] * 1e12}]
        set role [$path_end check_role]
        set value [expr {$role eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set key [list $role [get_name [$path_end target_clk]] $edge]
        if {![info exists timer($key)] || $value > $timer($key)} {
          set timer($key) $value
        }
      }
      foreach key [array names timer] {
        lassign $key role clock edge
        puts $out [join [list $slew $name $rf $role $clock $edge [format %.3f $timer($key)]] \t]
        incr rows
      }
    }
  }
  puts "slew-bend: $slew ps, $rows checks"
}
close $out
puts "slew-bend: done"
