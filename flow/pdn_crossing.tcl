# Supply stacks in the crossing column
#
# Global routing overflowed in every run in a column from x = 165 to 177 um, over the back-to-back
# pair of slow-to-fast macros and up to the north edge. The staging buffers' read data and the other
# nets between the two halves of the strip cross there, and each stack from an M9 strap to a rail
# takes a track of M4 and of M6 at every rail it meets. In this column every other stack of each
# strap is left out, so a rail between is fed along its own length from the stacks beside it.
# Release 1.4 widens the column to 158-180 um, since its tier ports' two command slots and their
# reset buffers add nets on both sides of the old one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_start [expr {round(158.0 * $dbu)}]
set column_end [expr {round(180.0 * $dbu)}]

set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # stacks by strap: the M2-M3 via of each stack marks its strap and rail
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $column_start || $x > $column_end} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match VIA23* [$via getName]]} continue
      dict lappend stacks $x [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }

  # every other stack of a strap, from the south
  set dropped {}
  dict for {x heights} $stacks {
    set index 0
    foreach y [lsort -integer $heights] {
      if {$index % 2} {
        lappend dropped [list $x $y]
      }
      incr index
    }
  }

  # Every shape of a dropped stack, its vias and the short fill pieces beside them, lies within
  # 0.1 um of the stack's centre.
  set reach [expr {round(0.1 * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $column_start || $x > $column_end} continue
      if {!([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} continue
      foreach stack $dropped {
        lassign $stack stack_x stack_y
        if {abs($x - $stack_x) <= $reach && abs($y - $stack_y) <= $reach} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
  puts "supply stacks: $net_name, [llength $dropped] of [llength [concat {*}[dict values $stacks]]] stacks left out in the crossing column"
}
puts "supply stacks: $removed shapes removed"
