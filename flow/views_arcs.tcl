# Input checks of a written model against sign-off's timer (sourced by views_raise.tcl, which sets
# mode, corner and held_ports)

set lib_file $::env(VIEWS_OUT)/pme_top_${mode}_$corner.lib
set arcs_file $::env(VIEWS_OUT)/logs/arcs_${mode}_$corner.tsv

# The writer leaves out every path that passes from one output of a cell to another, as the kit's
# full adders do from CON to SN, so setup arcs through an adder came out up to 10 ps short; and the
# writer's timer gives some clock slews unlike sign-off's, which left the hold arcs of registers on
# the ft clock's falling edge 1.5 ps short. With no driving cells and no input transitions, every
# port of this session has the slew of the tables' first point. Where sign-off's timer gives a larger
# check there than the table's first entry, the whole table is raised by the difference.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
report_worst_slack -max
report_worst_slack -min

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $held_ports} continue
  foreach rf {rise fall} {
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
      set key [list $name $rf $role [get_name [$path_end target_clk]] $edge]
      if {![info exists timer($key)] || $value > [lindex $timer($key) 0]} {
        set timer($key) [list $value [get_full_name [$path_end pin]]]
      }
    }
  }
}

# A top reads the tables by linear interpolation between the writer's slews (0, 5, 10, 20, 40, 80,
# 160 ps and the pin's limit), and a setup check bends above that line where the first cell's slew
# crosses one of the kit's own table points. OpenSTA on 23 inputs at func SS, in steps of 10 to 40
# ps, found the check up to 2.4 ps over the line between 80 and 160 ps, 0.9 ps between 160 ps and
# the limit, 0.8 ps between 40 and 80 ps and 0.5 ps below. Setup entries at 80 and 160 ps are raised
# by 2.5 ps, which leaves the sampled checks at most 0.14 ps over the line from 40 ps on.
set setup_margin {80 2.5 160 2.5}

proc shifted {numbers shift offsets} {
  set values {}
  foreach number [split $numbers ,] offset $offsets {
    lappend values [format %.2f [expr {$number + $shift + ($offset eq "" ? 0 : $offset)}]]
  }
  join $values ,
}

set source [open $lib_file]
set lines [split [read $source] \n]
close $source

# constrained-pin slews of each table template
set slew_axis {}
set template ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    set variables {}
  } elseif {$template ne "" && [regexp {^\s*variable_(\d) : (\w+);} $line -> number variable]} {
    dict set variables $number $variable
  } elseif {$template ne "" && [regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> number index]} {
    if {[dict exists $variables $number] && [dict get $variables $number] eq "constrained_pin_transition"} {
      dict set slew_axis $template [list $number [split $index ,]]
    }
  } elseif {[string match *\}* $line]} {
    set template ""
  }
}

set roles {setup_rising {setup rise} setup_falling {setup fall} hold_rising {hold rise} hold_falling {hold fall}}
set seen {}
set raised {}
set compared 0
set edited {}
set timing_type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set timing_type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
  } elseif {[dict exists $roles $timing_type]
            && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> table_rf template]} {
    lassign [dict get $roles $timing_type] role edge
    set key [list $pin $table_rf $role $related $edge]
    set table $template
    set shift 0
    set row 0
  } elseif {$table ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    if {$row == 0} {
      incr compared
      dict set seen $key 1
      set first [lindex [split $numbers ,] 0]
      if {[info exists timer($key)]} {
        lassign $timer($key) value end_pin
        if {$value - $first > 0.05} {
          set shift [expr {ceil(($value - $first) * 100) / 100.0}]
          lappend raised [list {*}$key $first [format %.2f $value] [format %.2f $shift] $end_pin]
        }
      }
    }

    # margins by column, or for the whole row where the rows are the constrained pin's slews
    set offsets {}
    if {$role eq "setup" && [dict exists $slew_axis $table]} {
      lassign [dict get $slew_axis $table] axis slews
      set margins [lmap slew $slews {expr {[dict exists $setup_margin $slew] ? [dict get $setup_margin $slew] : 0}}]
      set offsets [expr {$axis == 2 ? $margins : [lrepeat [llength [split $numbers ,]] [lindex $margins $row]]}]
    }
    set line $head[shifted $numbers $shift $offsets]$tail
    incr row
  }
  if {[string match {*);*} $line]} {
    set table ""
  }
  lappend edited $line
}

# A check of the timer without a table means that the model lacks an arc, or that its tables were
# not read, so the model is not written back.
set unmatched {}
foreach key [array names timer] {
  if {![dict exists $seen $key]} {
    lappend unmatched $key
  }
}
if {[llength $unmatched]} {
  error "views-arcs: [llength $unmatched] checks of the timer have no table in $lib_file, such as\
    [lindex $unmatched 0]"
}

set target [open $lib_file.tmp w]
puts -nonewline $target [join $edited \n]
close $target
file rename -force $lib_file.tmp $lib_file

set listing [open $arcs_file w]
puts $listing [join {port data check clock edge table timer raised end_pin} \t]
foreach item $raised {
  puts $listing [join $item \t]
}
close $listing
puts "views-arcs: $compared tables compared with the timer, [llength $raised] raised ($arcs_file)"
