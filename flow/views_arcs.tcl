# Arcs of a written model against sign-off's timer (sourced by views_raise.tcl, which sets mode,
# corner, model_sdc, held_ports, loads and derates)

set lib_file $::env(VIEWS_OUT)/pme_top_${mode}_$corner.lib
set arcs_file $::env(VIEWS_OUT)/logs/arcs_${mode}_$corner.tsv

# Min arcs (the earliest output and insertion) are met from below, every other arc from above.
set lower {output_min insertion_min}
proc keep {key value pin} {
  global timer lower
  set sense [expr {[lindex $key 2] in $lower ? -1 : 1}]
  if {![info exists timer($key)] || ($value - [lindex $timer($key) 0]) * $sense > 0} {
    set timer($key) [list $value $pin]
  }
}
proc wrap {time period} {
  expr {$time - $period * floor($time / $period)}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_ports [get_full_name $pin] [get_name $clock]
  }
}
report_worst_slack -max
report_worst_slack -min

# Input checks
#
# The writer leaves out every path that passes from one output of a cell to another, as the kit's
# full adders do from CON to SN, so setup arcs through an adder came out up to 10 ps short; and the
# writer's timer gives some clock slews unlike sign-off's, which left the hold arcs of registers on
# the ft clock's falling edge 1.5 ps short. With no driving cells and no input transitions, every
# port of this session has the slew of the tables' first point. Where sign-off's timer gives a larger
# check there than the table's first entry, the whole table is raised by the difference.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || $name in $held_ports} continue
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
      keep [list $name $rf $role [get_name [$path_end target_clk]] $edge] $value [get_full_name [$path_end pin]]
    }
  }
}

# Clock ports at a top's slews
#
# On release 1.3's layout the writer's timer also put the earliest output of the fast tier's valids
# in shift up to 7.1 ps later than sign-off's, and the slow tree's latest falling insertion at one
# macro 3.0 ps earlier. A top reads those tables at its own clock slew and load, so from here on the
# clock ports are timed at the slews that the hand-off SDC's driving cells give them
# (logs/slews_CORNER.tsv), as ideal ramps so that no driver delay is counted. The tables are nominal
# and a top puts the SDC's derates on them, so the timer's figures are divided by the derates.
set slews {}
set source [open $::env(VIEWS_OUT)/logs/slews_$corner.tsv]
while {[gets $source line] >= 0} {
  lassign [split $line \t] name max_rise max_fall min_rise min_fall
  dict set slews $name [dict create max,rise $max_rise max,fall $max_fall min,rise $min_rise min,fall $min_fall]
}
close $source
foreach name [dict keys $clock_ports] {
  if {![dict exists $slews $name]} {
    error "views-arcs: logs/slews_$corner.tsv has no slew for the clock port $name"
  }
  dict for {point slew} [dict get $slews $name] {
    lassign [split $point ,] min_max rf
    set_input_transition -$rf -$min_max $slew [get_ports $name]
  }
}
set derate [dict create min [dict get $derates early] max [dict get $derates late]]

# Insertion
#
# Each port edge is followed to the clock pins of the registers and macros. Where a pin's clock
# arrives inverted, the port's rising edge is its falling one. A falling insertion counts from the
# port's falling edge.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
foreach cell [get_cells -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin clocks] ne ""} {
      dict set sinks [get_full_name $pin] 1
    }
  }
}
foreach name [dict keys $sinks] {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} continue
  set times {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {abs($time) > 1e9} {
      error "views-arcs: $name has a clock and no $property"
    }
    lappend times $time
  }
  lassign $times rise_max fall_max rise_min fall_min
  foreach clock $clocks {
    set port [get_full_name [lindex [$clock sources] 0]]
    set period [expr {[$clock period] * 1e12}]
    lassign [$clock waveform] rise fall
    set high [expr {($fall - $rise) * 1e12}]
    if {[wrap $rise_max $period] > [wrap $fall_max $period]} {
      lassign [list $fall_min $fall_max $rise_min $rise_max] first_min first_max second_min second_max
    } else {
      lassign [list $rise_min $rise_max $fall_min $fall_max] first_min first_max second_min second_max
    }
    set clock_name [get_name $clock]
    foreach edge {rise fall} earliest [list $first_min [expr {$second_min - $high}]] \
        latest [list $first_max [expr {$second_max - $high}]] {
      keep [list $port $edge insertion_min $clock_name $edge] [expr {$earliest / [dict get $derate min]}] $name
      keep [list $port $edge insertion_max $clock_name $edge] [expr {$latest / [dict get $derate max]}] $name
    }
  }
}

# Clock to output
set sdc_file $model_sdc
source flow/views_unset.tcl
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set period [expr {[$clock period] * 1e12}]
    foreach edge {rise fall} edge_time [lrange [$clock waveform] 0 1] {
      foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay min_max \
                            -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_path_delay]} continue
          set min_max [$path_end min_max]
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          set delay [wrap [expr {$arrival - $edge_time * 1e12}] $period]
          keep [list $name $rf output_$min_max [get_name $clock] $edge] [expr {$delay / [dict get $derate $min_max]}] \
            [get_full_name [[[$path_end path] start_path] pin]]
        }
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
  foreach number $numbers offset $offsets {
    lappend values [format %.2f [expr {$number + $shift + ($offset eq "" ? 0 : $offset)}]]
  }
  join $values ,
}

proc interpolate {axis values x} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set at 1
  while {$at < [llength $axis] - 1 && [lindex $axis $at] < $x} {
    incr at
  }
  lassign [lrange $axis $at-1 $at] x0 x1
  lassign [lrange $values $at-1 $at] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set source [open $lib_file]
set lines [split [read $source] \n]
close $source

# table templates
set templates {}
set template ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
  } elseif {$template ne "" && [regexp {^\s*variable_(\d) : (\w+);} $line -> number variable]} {
    dict set templates $template $number variable $variable
  } elseif {$template ne "" && [regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> number index]} {
    dict set templates $template $number index [split $index ,]
  } elseif {[string match *\}* $line]} {
    set template ""
  }
}

# Constraint tables are compared at their first entry, delay tables where a top reads them. The
# writer marks the timing groups of the earliest outputs with an sdf_cond.
set arc_types {
  setup_rising {setup rise} setup_falling {setup fall} hold_rising {hold rise} hold_falling {hold fall}
  rising_edge {output rise} falling_edge {output fall}
  min_clock_tree_path {insertion min} max_clock_tree_path {insertion max}
}
set seen {}
set changed {}
set compared {input 0 output 0 insertion 0}
set edited {}
set body {}
set timing_type ""
set in_table 0
foreach line $lines {
  if {$in_table} {
    lappend body $line
    if {![string match {*);*} $line]} continue
    set in_table 0

    set rows {}
    set own_index {}
    foreach entry $body {
      if {[regexp {^\s*index_(\d)\("([^"]*)"\);} $entry -> number index]} {
        dict set own_index $number [split $index ,]
      } elseif {[regexp {^\s*(?:values\()?"([^"]*)"} $entry -> numbers]} {
        lappend rows [split $numbers ,]
      }
    }
    set axes {}
    foreach number {1 2} {
      if {[dict exists $own_index $number]} {
        set index [dict get $own_index $number]
      } elseif {[dict exists $templates $template $number index]} {
        set index [dict get $templates $template $number index]
      } else {
        continue
      }
      lappend axes [list [dict get $templates $template $number variable] $index]
    }
    set shape [lmap axis $axes {llength [lindex $axis 1]}]
    if {[llength $shape] == 1} {
      set shape [list 1 {*}$shape]
    }
    if {[llength $rows] != [lindex $shape 0] || [llength [lsort -unique [lmap row $rows {llength $row}]]] != 1
        || [llength [lindex $rows 0]] != [lindex $shape end]} {
      error "views-arcs: the table of $key in $lib_file does not fit its template $template"
    }

    if {$point eq ""} {
      set have [lindex $rows 0 0]
    } elseif {[llength $axes] == 1} {
      lassign [lindex $axes 0] variable index
      set have [interpolate $index [lindex $rows 0] [dict get $point $variable]]
    } else {
      lassign $axes first second
      set column [lmap row $rows {interpolate [lindex $second 1] $row [dict get $point [lindex $second 0]]}]
      set have [interpolate [lindex $first 1] $column [dict get $point [lindex $first 0]]]
    }
    dict incr compared [expr {$arc in {setup hold} ? "input" : [lindex [split $arc _] 0]}]
    dict set seen $key 1

    # Shortfalls of 0.05 ps and less are left.
    set shift 0
    if {[info exists timer($key)]} {
      lassign $timer($key) need pin_name
      set sense [expr {$arc in $lower ? -1 : 1}]
      set short [expr {($need - $have) * $sense}]
      if {$short > 0.05} {
        set shift [expr {$sense * ceil($short * 100) / 100.0}]
        lappend changed [list {*}$key [format %.2f $have] [format %.2f $need] [format %+.2f $shift] $pin_name]
      }
    }

    # setup margins by column, or for the whole row where the rows are the constrained pin's slews
    set slew_axis 0
    foreach number {1 2} {
      if {[dict exists $templates $template $number variable]
          && [dict get $templates $template $number variable] eq "constrained_pin_transition"} {
        set slew_axis $number
      }
    }
    set margins {}
    if {$arc eq "setup" && $slew_axis} {
      set margins [lmap slew [dict get $templates $template $slew_axis index] {
        expr {[dict exists $setup_margin $slew] ? [dict get $setup_margin $slew] : 0}
      }]
    }
    set row 0
    foreach entry $body {
      if {($arc in {setup hold} || $shift != 0)
          && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $entry -> head numbers tail]} {
        set numbers [split $numbers ,]
        set offsets {}
        if {$margins ne ""} {
          set offsets [expr {$slew_axis == 2 ? $margins : [lrepeat [llength $numbers] [lindex $margins $row]]}]
        }
        set entry $head[shifted $numbers $shift $offsets]$tail
        incr row
      }
      lappend edited $entry
    }
    continue
  }

  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance 0
  } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set timing_type ""
    set early 0
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
  } elseif {[regexp {^\s*sdf_cond : } $line]} {
    set early 1
  } elseif {[dict exists $arc_types $timing_type]
            && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> kind template]} {
    lassign [dict get $arc_types $timing_type] arc detail
    set rf [expr {$kind in {rise_constraint cell_rise} ? "rise" : "fall"}]
    switch $arc {
      output {
        set min_max [expr {$early ? "min" : "max"}]
        set arc output_$min_max
        set key [list $pin $rf $arc $related $detail]
        set load [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0}]
        set point [dict create input_net_transition [dict get $slews $related $min_max,$detail] \
                     total_output_net_capacitance [expr {$capacitance + $load}]]
      }
      insertion {
        set arc insertion_$detail
        set key [list $pin $rf $arc [dict get $clock_ports $pin] $rf]
        set point [dict create input_net_transition [dict get $slews $pin $detail,$rf]]
      }
      default {
        set key [list $pin $rf $arc $related $detail]
        set point ""
      }
    }
    set body {}
    set in_table 1
  }
  lappend edited $line
}

# A figure of the timer without a table means that the model lacks an arc, or that its tables were
# not read, so the model is not written back.
set unmatched {}
foreach key [array names timer] {
  if {![dict exists $seen $key]} {
    lappend unmatched $key
  }
}
if {[llength $unmatched]} {
  error "views-arcs: [llength $unmatched] figures of the timer have no table in $lib_file, such as\
    [lindex $unmatched 0]"
}

set target [open $lib_file.tmp w]
puts -nonewline $target [join $edited \n]
close $target
file rename -force $lib_file.tmp $lib_file

set listing [open $arcs_file w]
puts $listing [join {port transition arc clock edge table timer shift pin} \t]
foreach item $changed {
  puts $listing [join $item \t]
}
close $listing
set raised [llength [lsearch -all -index 7 -glob $changed +*]]
puts "views-arcs: [dict get $compared input] input, [dict get $compared output] output and\
  [dict get $compared insertion] insertion tables compared with the timer,\
  $raised raised and [expr {[llength $changed] - $raised}] lowered ($arcs_file)"
