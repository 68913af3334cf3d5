# Path exceptions of an SDC (sdc_file) taken out again, for timing clock-to-output delays. A delay is
# the same under a crossing bound, but a hold false path would hide the earliest one.
namespace eval ::views_unset {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  proc ::views_unset::$command {args} {
    set points {}
    for {set at 0} {$at < [llength $args]} {incr at} {
      set option [lindex $args $at]
      if {$option in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
        lappend points $option [lindex $args [incr at]]
      }
    }
    unset_path_exceptions {*}$points
  }
}

set sdc [open $sdc_file]
set statement ""
foreach line [split [read $sdc] \n] {
  append statement [string trimright $line \\] " "
  if {[string index $line end] eq "\\"} continue
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $statement]} {
    namespace eval ::views_unset $statement
  }
  set statement ""
}
close $sdc
