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
set staging_height [expr {double([$staging_master getHeight]) / $dbu}]
set channel [on_grid 10.0]
set pair_width [expr {2 * $staging_width + $channel}]
set row_left [on_grid [expr {$centre - 2 * $pair_width}]]
set ::macro_channels {}
set pair 0
foreach {west east} [concat [lsort -dictionary $f2s] [lsort -dictionary $s2f]] {
  set x [expr {$row_left + $pair * $pair_width}]
  place_macro -macro_name $west -location [list $x $core_bottom] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$x + $staging_width + $channel}] $core_bottom] -orientation R0 -exact
  lappend ::macro_channels [list [expr {$x + $staging_width}] $core_bottom [expr {$x + $staging_width + $channel}] [expr {$core_bottom + $staging_height}]]
  incr pair
}

# Descriptor queue: both macros against the north edge east of the host pins, pins facing west
# towards the host pipeline and configuration logic, with a channel in front of the eastern one. They
# stand east of the staging row, because above it the gap between the rows would be the only room on
# M2 and M4 for the 1,600 or so nets that cross the middle of the strip.
set queue_master [[ord::get_db] findMaster fakeram7_128x64]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_west [on_grid [expr {$row_left + 4 * $pair_width + $channel}]]
set queue_east [expr {$queue_west + $queue_width + $channel}]
set y [expr {$core_top - $queue_height}]
lassign [lsort -dictionary $queue] first second
place_macro -macro_name $first -location [list $queue_west $y] -orientation R0 -exact
place_macro -macro_name $second -location [list $queue_east $y] -orientation R0 -exact
lappend ::macro_channels [list [expr {$queue_west + $queue_width}] $y $queue_east $core_top]
