# Macro placement: the staging row on the south edge and the descriptor queue on the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]

# Macros are found by master, and the staging ones split by the buffer in their instance name.
set f2s {}
set s2f {}
set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [string match *f2s* $name]} {
    lappend f2s $name
  } elseif {$master eq "fakeregfile_128x64" && [string match *s2f* $name]} {
    lappend s2f $name
  } elseif {$master eq "fakeram7_128x64"} {
    lappend queue $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: no place for $name ($master)"
  }
}
if {[llength $f2s] != 4 || [llength $s2f] != 4 || [llength $queue] != 2} {
  error "macros: expected 4 + 4 staging and 2 queue macros, found [llength $f2s] + [llength $s2f] and [llength $queue]"
}

# Positions are kept on the 0.108 um grid of the floorplan, so rows cut around the macros stay whole sites.
proc on_grid {x} {
  return [expr {round($x / 0.108) * 0.108}]
}

# Staging row: pairs mirrored so that both pin edges (M4, on the macro's left side) face a shared
# channel, which holds the registers that launch and capture the macros. The fast-to-slow buffer takes
# the west half, next to its writer, and the slow-to-fast buffer the east half.
set staging_master [[ord::get_db] findMaster fakeregfile_128x64]
set staging_width [expr {double([$staging_master getWidth]) / $dbu}]
set channel [on_grid 15.28]
set pair_width [expr {2 * $staging_width + $channel}]

# The M9 straps of the grid (pdn.tcl: 1.6 um wide, one every 4 um from 2 um into the core, nets
# alternating) drop a via stack onto every supply bar of a macro they cross. A stack within about
# 1.5 um of a pin edge blocks the M4 tracks into the pins, so the row is slid along the site grid
# until every pin edge has the most room to the nearest strap on its macro's side. A pair is about
# 32 um wide, a multiple of the strap pitch, so all pairs get the same room (1.5 um at best).
proc strap_room {edge inside} {
  set first [expr {$::core_left + 2.0}]
  set room 1e9
  for {set k -1} {$k <= ($::core_right - $::core_left) / 4 + 1} {incr k} {
    set strap [expr {$first + 4.0 * $k}]
    set near [expr {$inside > 0 ? ($strap - 0.8) - $edge : $edge - ($strap + 0.8)}]
    if {abs($strap - $edge) <= 0.8} {
      return 0.0
    }
    if {$near > 0 && $near < $room} {
      set room $near
    }
  }
  return $room
}
proc pin_edges {row_left} {
  global staging_width channel pair_width queue_width
  set edges {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_left + $pair * $pair_width + $staging_width}]
    lappend edges [list $x -1] [list [expr {$x + $channel}] 1]
  }
  set queue_west [on_grid [expr {$row_left + 4 * $pair_width + $channel}]]
  lappend edges [list $queue_west 1] [list [expr {$queue_west + $queue_width + $channel}] 1]
  return $edges
}
set queue_master [[ord::get_db] findMaster fakeram7_128x64]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set nominal [on_grid [expr {$centre - 2 * $pair_width}]]
set best_room -1
for {set step 0} {$step <= 40} {incr step} {
  foreach candidate [list [expr {$nominal + $step * 0.108}] [expr {$nominal - $step * 0.108}]] {
    set room 1e9
    foreach edge [pin_edges $candidate] {
      set room [expr {min($room, [strap_room {*}$edge])}]
    }
    if {$room > $best_room + 0.01} {
      set best_room $room
      set row_left $candidate
    }
  }
}
puts [format "macros: staging row from x %.3f um, %.2f um from every pin edge to the nearest strap" $row_left $best_room]

# Pin edges on the track grid. The M4 pins are 0.024 um wide at the pin edge and end 0.024 um short
# of the supply bars, and the M5 tracks run at 0.012 + 0.048 k um. The router lands each pin with a
# via from an M5 track, and where that track falls on the pin or between pin and bar, the via's M4
# breaks spacing to the bar. So the offset of a pin edge from the 0.048 um grid decides whether its
# pins route clean. Across the layouts so far, mirrored macros routed clean at 0.032 and 0.040 and
# failed at 0.020 and 0.044, and the others routed clean at 0.024 to 0.032 and failed at 0.004 and
# 0.044. We aim each pin edge at the middle of its clean range by moving the row start and each
# channel by up to 0.024 um.
set mirrored_phase 0.036
set upright_phase 0.028

proc phase_error {x target} {
  set phase [expr {fmod($x - $target, 0.048)}]
  if {$phase < 0} {
    set phase [expr {$phase + 0.048}]
  }
  return [expr {min($phase, 0.048 - $phase)}]
}

# Shift from -0.024 to 0.024 um, in 1 nm steps, that brings the worst of the given pin edges (x and
# target offset in pairs) nearest its target, and the smallest such shift on a tie
proc best_shift {args} {
  set best 0.0
  set best_error 1.0
  for {set nm -24} {$nm <= 24} {incr nm} {
    set shift [expr {$nm / 1000.0}]
    set error 0.0
    foreach {x target} $args {
      set error [expr {max($error, [phase_error [expr {$x + $shift}] $target])}]
    }
    if {$error < $best_error - 1e-6 || (abs($error - $best_error) < 1e-6 && abs($shift) < abs($best))} {
      set best $shift
      set best_error $error
    }
  }
  return $best
}

# Row start, from the first pin edge (mirrored)
set row_left [expr {$row_left + [best_shift [expr {$row_left + $staging_width}] $mirrored_phase]}]

# Staging pairs, west to east. A channel sets the pin edge of its upright macro and, two macro widths
# further on, that of the next pair's mirrored one, so its shift is chosen for both. The last channel
# is scored the same way, with no pair after it.
set start $row_left
set pair 0
foreach {west east} [concat [lsort -dictionary $f2s] [lsort -dictionary $s2f]] {
  set edge [expr {$start + $staging_width}]
  set upright_edge [expr {$edge + $channel}]
  set next_edge [expr {$upright_edge + 2 * $staging_width}]
  set width [expr {$channel + [best_shift $upright_edge $upright_phase $next_edge $mirrored_phase]}]
  place_macro -macro_name $west -location [list $start $core_bottom] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$start + $staging_width + $width}] $core_bottom] -orientation R0 -exact
  puts [format "macros: pair %d from x %.3f um, channel %.3f um, pin edges %.3f and %.3f um off the 0.048 um grid" $pair $start $width \
    [expr {fmod($edge, 0.048)}] [expr {fmod($edge + $width, 0.048)}]]
  set start [expr {$start + 2 * $staging_width + $width}]
  incr pair
}
set row_right $start

# Descriptor queue: both macros against the north edge east of the host pins, pins facing west
# towards the host pipeline and configuration logic, with a channel in front of the eastern one. They
# stand east of the staging row, because above it the gap between the rows would be the only room on
# M2 and M4 for the 1,600 or so nets that cross the middle of the strip.
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_west [on_grid [expr {$row_right + $channel}]]
set queue_west [expr {$queue_west + [best_shift $queue_west $upright_phase]}]
set queue_east [expr {$queue_west + $queue_width + $channel}]
set queue_east [expr {$queue_east + [best_shift $queue_east $upright_phase]}]
set y [expr {$core_top - $queue_height}]
lassign [lsort -dictionary $queue] first second
place_macro -macro_name $first -location [list $queue_west $y] -orientation R0 -exact
place_macro -macro_name $second -location [list $queue_east $y] -orientation R0 -exact
