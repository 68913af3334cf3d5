# After the clock trees: macro clock pins onto the register trees, constraints against the trees, repair
set block [ord::get_db_block]

# Leaf nets of one tree: nets reached from the root through buffers and an even number of
# inverters that drive register clock pins. Clock gates end the walk, so no macro lands behind one.
proc tree_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro clock pin joins the leaf net of its own clock that has a pin nearest to it, so that the
# macro is clocked with the registers of its channel.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach leaf_pin [$leaf getITerms] {
      lassign [centre [[$leaf_pin getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "macro clocks: no register tree below $net_name for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "macro clocks: %s/%s on %s, %.1f um from its nearest pin" $inst_name $pin [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the trees stand. The flow has cleared SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
