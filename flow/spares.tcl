# Spare cells for a metal-only change, laid after global placement
# The flow sources this inside a procedure, so what the procedures below read is global.
global block macro_boxes registers tile
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One group of spares: the mix and its reason are derived in the plan (Spare cells). The AO22 with
# a spare inverter on its select serves as the kit's missing 2:1 multiplexer, and the delay cell
# mends a hold miss that a metal-only change makes, or serves as a slow buffer.
set group_cells {
  inv_0 INVx2 inv_1 INVx2 inv_2 INVx4
  buf_0 BUFx2 buf_1 BUFx4
  delay_0 HB1xp67
  nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1 nor_1 NOR2x1
  aoi_0 AOI22x1 mux_0 AO22x1
  flop_0 DFFHQNx1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Clock domain of each register, traced from the functional clock ports through their muxes, clock
# gates and buffers
set domain_of [dict create]
foreach {clock domain} {core_clk core ft_clk ft st_clk st} {
  set nets {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        dict set domain_of [$inst getName] $domain
      } elseif {[regexp {^(ICG|BUF|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
}
if {[dict size $domain_of] == 0} {
  error "spares: no register traced from the clock ports"
}

# Macro boxes with their halo, which no group may start in
set core [$block getCoreArea]
set macro_boxes {}
set staging {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + $dbu}]]
  lappend staging [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Group sites: the centre of each tile of a grid over the core that is not on a macro, and the middle
# of every channel between two macros of a row
set tile [expr {int(17.0 * $dbu)}]
set sites {}
for {set x [expr {[$core xMin] + $tile / 2}]} {$x < [$core xMax]} {incr x $tile} {
  for {set y [expr {[$core yMin] + $tile / 2}]} {$y < [$core yMax]} {incr y $tile} {
    if {![in_macro $x $y]} {
      lappend sites [list $x $y]
    }
  }
}
set staging [lsort -integer -index 0 $staging]
for {set i 1} {$i < [llength $staging]} {incr i} {
  lassign [lindex $staging [expr {$i - 1}]] x0 y0 x1 y1
  lassign [lindex $staging $i] u0 v0 u1 v1
  set gap [expr {$u0 - $x1}]
  if {$gap > 5 * $dbu && $y0 == $v0} {
    lappend sites [list [expr {($x1 + $u0) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}

# Domain of a site: the one with most registers within half a tile, else that of the nearest register
set registers {}
dict for {name domain} $domain_of {
  lappend registers {*}[[$block findInst $name] getLocation] $domain
}
proc site_domain {x y} {
  set counts [dict create core 0 ft 0 st 0]
  set nearest ""
  set best 1e18
  foreach {u v domain} $::registers {
    set dx [expr {abs($u - $x)}]
    set dy [expr {abs($v - $y)}]
    if {$dx <= $::tile / 2 && $dy <= $::tile / 2} {
      dict incr counts $domain
    }
    set distance [expr {double($dx) + $dy}]
    if {$distance < $best} {
      set best $distance
      set nearest $domain
    }
  }
  set top [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [expr {[dict get $counts $top] > 0 ? $top : $nearest}]
}

# Groups: cells in a row from the site, inputs on one tie cell, held against repair and sizing.
# Flip-flops are left free, because a held flop stops the clock tree builder.
set span [$tie_master getWidth]
foreach {name cell} $group_cells {
  incr span [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
}
set numbers [dict create core 0 ft 0 st 0]
set created 0
set area 0.0
foreach site $sites {
  lassign $site x y
  # a group that would run onto a macro ends just before it
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1 && $x + $span >= $x0 && $x <= $x1} {
      set x [expr {$x0 - $span}]
    }
  }
  set domain [site_domain $x $y]
  set group [format "spare_%s_%02d" $domain [dict get $numbers $domain]]
  dict incr numbers $domain
  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  set low [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  foreach {name cell} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${group}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match DFF* $cell]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr created
  }
  $low setDoNotTouch 1
  set area [expr {$area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
}
global_connect
puts [format "spares: %d groups (core %d, ft %d, st %d), %d cells and %d tie cells, %.1f um2" [llength $sites] \
  [dict get $numbers core] [dict get $numbers ft] [dict get $numbers st] $created [llength $sites] $area]
