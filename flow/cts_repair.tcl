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

# Each macro clock pin gets a buffer of its own beside it, of the same cell as the leaf driver next to
# it and driven from that driver's input, so the macro is clocked with the registers of its channel
# without stretching their leaf net. The leaf is the one with the register clock pin nearest to the
# macro pin.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach leaf_pin [$leaf getITerms] {
      if {![regexp {^(SDF|DFF)} [[[$leaf_pin getInst] getMaster] getName]] || [[$leaf_pin getMTerm] getName] ne "CLK"} continue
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

  # leaf driver and its input
  set driver ""
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isOutputSignal]} {
      set driver [$leaf_pin getInst]
    }
  }
  set master [$driver getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    error "macro clocks: leaf [$best getName] is driven by [$driver getName] ([$master getName]), not a tree buffer"
  }
  set parent [[$driver findITerm A] getNet]

  # A cell and a net may not share a name in the written netlist.
  set name [format "macro_clock_%d" $count]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # beside the pin, on the channel side; detailed placement finds the site
  set macro_box [$macro getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] - [$master getWidth] : [$macro_box xMax]}]
  $buffer setLocation [expr {$edge + $side * round(2.7 * $dbu)}] [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  puts [format "macro clocks: %s/%s on %s (%s) from %s, nearest register of leaf %s at %.1f um" $inst_name $pin \
    $name [$master getName] [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr count
}
global_connect

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the trees stand. The flow has cleared SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners, then legal places for the new cells
repair_timing_helper

# The router detours around the macros' pin edges, which the estimate here doesn't see, and an x1
# gate on such a route broke the slew limit after routing. Every x1 gate that drives a macro input
# is taken up to x2 of the same threshold.
set upsized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach driver_pin [[$iterm getNet] getITerms] {
      if {![$driver_pin isOutputSignal]} continue
      set driver [$driver_pin getInst]
      if {![regexp {^([A-Z][A-Za-z0-9]*)x1_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> base library]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
      set stronger [[ord::get_db] findMaster ${base}x2_$library]
      if {$stronger ne "NULL" && [$driver swapMaster $stronger]} {
        incr upsized
      }
    }
  }
}
puts "macro inputs: $upsized x1 drivers taken to x2"
detailed_placement
check_placement -verbose
