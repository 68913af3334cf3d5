# Floorplan and scan targets of the placed design and of the layout settings
# Run from the project root: openroad -no_init -exit scripts/check_floorplan.tcl
# Environment: DEF_FILE (placed DEF), SCAN_MAP (chain map), FLOW_SETTINGS (flow/config.mk by default).
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc report {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set centre [expr {$die_width / 2}]

# Settings of the layout flow, as make reads them
set settings [dict create]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/config.mk"}]
set file [open $settings_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file

# Utilization at the floorplan

# The start figure counts the cells of the scan-swapped netlist and the macros. Cells that the
# layout added later (taps, port and repair buffers, lockup latches, spare cells) are recognised by
# name and left out.
set added_pattern {^(TAP_|PHY_|input[0-9]+$|output[0-9]+$|rebuffer[0-9]+$|split[0-9]+$|wire[0-9]+$|max_cap[0-9]+$|max_length[0-9]+$|fanout[0-9]+$|clone[0-9]+$|place[0-9]+$|scan_lockup_|spare_)}
set start_area 0.0
set added_area 0.0
set added_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$master isBlock] && [regexp $added_pattern [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
    incr added_count
  } else {
    set start_area [expr {$start_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $start_area / $core_area}]
set placed_utilization [expr {100.0 * ($start_area + $added_area) / $core_area}]
set tolerance 1.0
report utilization [expr {abs($utilization - 53.0) <= $tolerance}] \
  [format "start %.2f %% (target 53 +- %.1f), %.2f %% with the %d cells added by layout" \
    $utilization $tolerance $placed_utilization $added_count]

# Outline

set aspect [expr {$core_width / $core_height}]
report aspect_ratio [expr {abs($aspect - 4.0) <= 0.08}] \
  [format "core %.3f x %.3f um, %.3f:1 (target 4:1 +- 2 %%)" $core_width $core_height $aspect]

# Macros

# Pin side of a placed macro: the side of its outline nearest the mean of its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set mean_x [expr {$sum_x / $count}]
  return [expr {$mean_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set staging {}
set queue {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {lappend staging $inst}
    fakeram7_128x64 {lappend queue $inst}
  }
}
set staging [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $staging]

# Channels: gaps between neighbouring macros whose pin sides face each other
set channels {}
set problems {}
for {set index 0} {$index + 1 < [llength $staging]} {incr index} {
  set west [lindex $staging $index]
  set east [lindex $staging [expr {$index + 1}]]
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {$gap > 0} {
    lappend channels [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      lappend problems "[$west getName] and [$east getName] do not face their channel"
    }
  } elseif {[pin_side $west] ne "west" || [pin_side $east] ne "east"} {
    lappend problems "[$west getName] and [$east getName] abut at a pin edge"
  }
}
if {[llength $staging] != 8 || [llength $channels] != 4} {
  lappend problems "[llength $staging] staging macros in [llength $channels] mirrored pairs, expected 8 in 4"
}
foreach inst $staging {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    lappend problems "[$inst getName] is not flush with the south edge of the core"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match *f2s* [$inst getName]] && $x > $centre || [string match *s2f* [$inst getName]] && $x < $centre} {
    lappend problems "[$inst getName] is in the wrong half of the row"
  }
}
report staging_macros [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "8 macros in 4 mirrored pairs on the south edge, pins facing their channels"}]

# Descriptor queue: north edge, east of the host pins, pins towards the core logic at the centre with
# free room in front of them
set problems {}
if {[llength $queue] != 2} {
  lappend problems "[llength $queue] descriptor queue macros, expected 2"
}
set front [expr {round(2.0 * $dbu)}]
foreach inst $queue {
  set box [$inst getBBox]
  if {[$box yMax] != [$core yMax]} {
    lappend problems "[$inst getName] is not against the north edge"
  }
  if {[microns [$box xMin]] < $centre} {
    lappend problems "[$inst getName] is west of the centre"
  }
  if {[pin_side $inst] ne "west"} {
    lappend problems "[$inst getName] has its pins facing east, away from the core logic"
    continue
  }
  set front_box [list [expr {[$box xMin] - $front}] [$box yMin] [$box xMin] [$box yMax]]
  foreach other [concat $staging $queue] {
    set other_box [$other getBBox]
    if {[$other_box xMax] > [lindex $front_box 0] && [$other_box xMin] < [lindex $front_box 2] &&
        [$other_box yMax] > [lindex $front_box 1] && [$other_box yMin] < [lindex $front_box 3]} {
      lappend problems "[$inst getName] has [$other getName] against its pins"
    }
  }
  if {[lindex $front_box 0] < [$core xMin]} {
    lappend problems "[$inst getName] has its pins against the core edge"
  }
}
report queue_macros [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "2 macros on the north edge east of the centre, pins facing west to the core logic"}]

# Macro halos

proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [expr {min($x2, $u2) > max($x1, $u1) && min($y2, $v2) > max($y1, $v1)}]
}

set halo_problems {}
set halo_size {}
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {[dict exists $settings $key] && [string is double -strict [dict get $settings $key]]} {
    lappend halo_size [expr {round([dict get $settings $key] * $dbu)}]
  } else {
    lappend halo_size 0
    lappend halo_problems "$key not set"
  }
}
lassign $halo_size halo_x halo_y
set macros [concat $staging $queue]
set halos {}
foreach inst $macros {
  lassign [box_corners [$inst getBBox]] x1 y1 x2 y2
  lappend halos [$inst getName] [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
}

# The rows stop short of every macro by the halo, and only that keeps cells out of it. Global
# placement still leaves cells over the halos, which legalization moves onto the rows, so here the
# rows and the fixed cells (end caps and taps) are held to the halos and the movable cells are not.
set problems $halo_problems
set side_gap 1e9
set end_gap 1e9
foreach row [$block getRows] {
  set row_box [box_corners [$row getBBox]]
  lassign $row_box x1 y1 x2 y2
  foreach {name halo} $halos {
    if {[overlaps $row_box $halo]} {
      lappend problems [format "row %s from x %.3f to %.3f um enters the halo of %s" [$row getName] [microns $x1] [microns $x2] $name]
    }
  }
  foreach inst $macros {
    lassign [box_corners [$inst getBBox]] u1 v1 u2 v2
    if {$y2 > $v1 && $y1 < $v2} {
      set side_gap [expr {min($side_gap, max($u1 - $x2, $x1 - $u2, 0))}]
    }
    if {$x2 > $u1 && $x1 < $u2} {
      set end_gap [expr {min($end_gap, max($v1 - $y2, $y1 - $v2, 0))}]
    }
  }
}
report halo_rows [expr {[llength $macros] && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : [format "rows stop %.3f um beside and %.3f um above or below the %d macros, outside their halos of %.3f x %.3f um" \
    [microns $side_gap] [microns $end_gap] [llength $macros] [microns $halo_x] [microns $halo_y]]}]

set problems $halo_problems
set row_ends 0
set movable [dict create]
set reach [expr {round(0.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_corners [$inst getBBox]]
  set beside 0
  foreach {name halo} $halos {
    lassign $halo u1 v1 u2 v2
    if {[overlaps $box $halo]} {
      if {[$inst isFixed]} {
        lappend problems "fixed [$inst getName] ([master_of $inst]) in the halo of $name"
      } else {
        dict set movable [$inst getName] 1
      }
    } elseif {[overlaps $box [list [expr {$u1 - $reach}] $v1 [expr {$u2 + $reach}] $v2]]} {
      set beside 1
    }
  }
  if {$beside && [$inst isFixed]} {
    incr row_ends
  }
}
report halo_cells [expr {[llength $macros] && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "no fixed cell in a halo ($row_ends fixed cells at the row ends within 0.5 um beside one), [dict size $movable] movable cells over a halo left to legalization"}]

# Channels: open to the placer, so no placement blockage over any of them
set queue_sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $queue]
for {set index 0} {$index + 1 < [llength $queue_sorted]} {incr index} {
  set west [lindex $queue_sorted $index]
  set east [lindex $queue_sorted [expr {$index + 1}]]
  lappend channels [list [[$west getBBox] xMax] [[$east getBBox] yMin] [[$east getBBox] xMin] [[$east getBBox] yMax]]
}
set problems {}
foreach channel $channels {
  foreach blockage [$block getBlockages] {
    set box [box_corners [$blockage getBBox]]
    if {[overlaps $channel $box]} {
      lappend problems [format "placement blockage (%.2f %.2f %.2f %.2f, density %g %%) over the channel at x %.2f um" \
        {*}[lmap value $box {microns $value}] [$blockage getMaxDensity] [microns [lindex $channel 0]]]
    }
  }
}
report channels_open [expr {[llength $channels] && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $channels] macro channels free of placement blockages ([llength [$block getBlockages]] in the block)"}]

# Pins

# Each group: port pattern, edge, and the stretch of that edge as fractions of the die width
set pin_groups {
  host_request {host_req_*}                     north {0.0 0.5}
  remap_update {remap_*}                        north {0.5 1.0}
  core_clock   {core_clk core_rst_n scan_clk}  north {0.45 0.55}
  scan         {scan_mode scan_en scan_in* scan_out*} north {0.75 1.0}
  fast_tier    {ft_*}                           south {0.0 0.5}
  slow_tier    {st_*}                           south {0.5 1.0}
}
set pin_count 0
foreach {group patterns edge stretch} $pin_groups {
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on_edge [expr {$edge eq "north" ? $y > $die_height - 1.0 : $y < 1.0}]
    set fraction [expr {$x / $die_width}]
    if {!$on_edge || $fraction < [lindex $stretch 0] || $fraction > [lindex $stretch 1]} {
      lappend problems [format "%s at (%.2f, %.2f)" $name $x $y]
    }
  }
  incr pin_count $count
  report pins_$group [expr {$count && ![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] of $count off the $edge edge between [lindex $stretch 0] and [lindex $stretch 1] of the width: [join [lrange $problems 0 4] {, }]" : "$count pins on the $edge edge between [lindex $stretch 0] and [lindex $stretch 1] of the width"}]
}
set scan_clk_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set core_clk_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set distance [microns [expr {abs([$scan_clk_box xMin] - [$core_clk_box xMin])}]]
report pins_scan_clk [expr {$distance <= 2.0}] [format "scan_clk %.2f um from core_clk (at most 2)" $distance]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
report pins_all [expr {$pin_count == $signal_pins}] "$pin_count of $signal_pins signal pins in a group"

# Scan chains

# clock domain: the functional clock port behind the clock gates and muxes
proc clock_domain {net} {
  set key [$net getName]
  if {[info exists ::domain_cache($key)]} {
    return $::domain_cache($key)
  }
  set roots {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] in {core_clk ft_clk st_clk}} {
        lappend roots [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs [expr {[string match ICG* [master_of $inst]] ? [list [$inst findITerm CLK]] : [$inst getITerms]}]
      foreach input $inputs {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  set ::domain_cache($key) [expr {[llength $roots] == 1 ? [lindex $roots 0] : "unknown"}]
  return $::domain_cache($key)
}

# Next element of a chain: the scan input, lockup latch or scan_out that a net reaches through
# buffers and inverters
proc next_elements {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [master_of $inst]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {BUF|INV|^HB} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [master_of $inst]]} {
    lappend scan_flops [$inst getName]
  }
}

set chain_lists {}
set chain_problems {}
set length_problems {}
set lockup_problems {}
set head_problems {}
set stage1_problems {}
set on_chain [dict create]
set lockup_count 0
set chain_summary [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  set ended 0
  set broken 0
  while {$net ne "NULL"} {
    set next [next_elements $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $index branches or stops after [llength $elements] elements ([llength $next] next)"
      set broken 1
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        lappend chain_problems "chain $index ends at $object"
      }
      set ended 1
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend chain_problems "chain $index meets [$object getName] a second time"
      set broken 1
      break
    }
    dict set on_chain [$object getName] $index
    lappend elements [list $kind $object]
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  if {!$ended && !$broken} {
    lappend chain_problems "chain $index does not reach scan_out"
  }
  lappend chain_lists $elements

  set flop_count 0
  set seen_rise 0
  set previous ""
  set domains_seen {}
  for {set position 0} {$position < [llength $elements]} {incr position} {
    lassign [lindex $elements $position] kind inst
    if {$kind eq "latch"} {
      incr lockup_count
      continue
    }
    incr flop_count
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    set edge [expr {[string match SDFL* [master_of $inst]] ? "fall" : "rise"}]
    if {$domain ni $domains_seen} {
      lappend domains_seen $domain
    }
    if {$edge eq "fall" && $seen_rise} {
      lappend head_problems "chain $index: falling-edge [$inst getName] behind a rising-edge flop"
    }
    if {$edge eq "rise"} {
      set seen_rise 1
    }
    if {$previous ne ""} {
      lassign $previous previous_inst previous_domain previous_edge
      lassign [lindex $elements [expr {$position - 1}]] between_kind latch
      if {$previous_domain ne $domain} {
        if {$between_kind ne "latch"} {
          lappend lockup_problems "chain $index: [$previous_inst getName] ($previous_domain) to [$inst getName] ($domain) without a lockup latch"
        } else {
          set latch_domain [clock_domain [[$latch findITerm CLK] getNet]]
          set wanted [expr {$edge eq "rise" ? "DLL" : "DHL"}]
          if {$latch_domain ne $previous_domain || ![string match $wanted* [master_of $latch]]} {
            lappend lockup_problems "chain $index: lockup [$latch getName] is [master_of $latch] on $latch_domain, expected $wanted on $previous_domain"
          }
          if {[string match *stage1* [$previous_inst getName]]} {
            lappend stage1_problems "chain $index: synchronizer first stage [$previous_inst getName] feeds a lockup latch"
          }
        }
      } elseif {$between_kind eq "latch"} {
        lappend lockup_problems "chain $index: lockup [$latch getName] inside $domain"
      }
    }
    set previous [list $inst $domain $edge]
  }
  if {$previous ne "" && [string match *stage1* [[lindex $previous 0] getName]]} {
    lappend stage1_problems "chain $index ends on the synchronizer first stage [[lindex $previous 0] getName]"
  }
  if {$flop_count > 1000} {
    lappend length_problems "chain $index holds $flop_count flops"
  }
  if {"unknown" in $domains_seen} {
    lappend chain_problems "chain $index holds a flop whose clock reaches no single functional clock"
  }
  foreach domain $domains_seen {
    dict incr chain_summary $domain
  }
  puts [format "  chain %2d: %4d flops, %s" $index $flop_count [join $domains_seen +]]
}

set missing 0
foreach name $scan_flops {
  if {![dict exists $on_chain $name]} {
    incr missing
  }
}
report scan_chain_count [expr {$index == 16 && ![llength $chain_problems]}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] "; "] : "16 chains from scan_in to scan_out"}]
report scan_chain_cover [expr {$missing == 0 && [llength $scan_flops]}] \
  "[expr {[llength $scan_flops] - $missing}] of [llength $scan_flops] scan flops on a chain"
report scan_chain_length [expr {![llength $length_problems]}] \
  [expr {[llength $length_problems] ? [join $length_problems "; "] : "every chain at most 1000 flops"}]
report scan_lockups [expr {![llength $lockup_problems]}] \
  [expr {[llength $lockup_problems] ? [join [lrange $lockup_problems 0 4] "; "] : "$lockup_count lockup latches, at every change of domain and nowhere else"}]
report scan_heads [expr {![llength $head_problems]}] \
  [expr {[llength $head_problems] ? [join [lrange $head_problems 0 4] "; "] : "falling-edge flops at the head of their chains"}]
report scan_stage1 [expr {![llength $stage1_problems]}] \
  [expr {[llength $stage1_problems] ? [join $stage1_problems "; "] : "no chain ends on a synchronizer first stage"}]

# Chain map for the shift simulation: the same order as traced
set problems {}
set mapped [dict create]
set map_read 0
if {[info exists ::env(SCAN_MAP)] && [file exists $::env(SCAN_MAP)]} {
  set map_read 1
  set file [open $::env(SCAN_MAP)]
  gets $file
  set rows 0
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict set mapped $name "chain $chain position $position"
    set traced [lindex $chain_lists $chain $position 1]
    if {$traced eq "" || [$traced getName] ne $name} {
      lappend problems "chain $chain position $position is $name in the map"
    }
    incr rows
  }
  close $file
  set traced_rows 0
  foreach elements $chain_lists {
    incr traced_rows [llength $elements]
  }
  if {$rows != $traced_rows} {
    lappend problems "$rows rows in the map for $traced_rows traced elements"
  }
} else {
  lappend problems "no chain map"
}
report scan_map [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "chain map matches the netlist"}]

# scan_en reaches every scan enable through a buffer tree, with inverters in pairs
set enable_loads 0
set inverted_loads 0
set largest 0
set queue [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $queue]} {
  set queue [lassign $queue net parity]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp {BUF|^HB} $master]} {
      lappend queue [[$inst findITerm Y] getNet] $parity
    } elseif {[string match *INV* $master]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {1 - $parity}]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_loads
      if {$parity} {
        incr inverted_loads
      }
    }
  }
  set largest [expr {max($largest, $loads)}]
}
set enable_pins 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [master_of $inst]]} {
    incr enable_pins
  }
}
report scan_enable_tree [expr {$enable_loads == $enable_pins && !$inverted_loads && $largest <= 64}] \
  "$enable_loads of $enable_pins scan enables on scan_en ($inverted_loads inverted), largest fanout in its tree $largest (at most 64)"

puts "  scan chains by domain: [join [lmap {domain count} $chain_summary {string cat "$domain $count"}] {, }]"

# Spare cells

proc spare_group {name} {
  return [expr {[regexp {^(spare_[a-z]+_[0-9]+)_} $name -> group] ? $group : ""}]
}

set spares {}
set ties [dict create]
set tie_problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend spares $inst
  if {![string match *_tie $name]} continue
  set group [spare_group $name]
  set output [$inst findITerm L]
  if {![string match TIELO* [master_of $inst]] || $output eq "NULL"} {
    lappend tie_problems "$name is [master_of $inst], not a low tie cell"
  } elseif {[$output getNet] eq "NULL" || [[$output getNet] getName] ne "${group}_low"} {
    lappend tie_problems "$name does not drive ${group}_low"
  } else {
    dict set ties ${group}_low $name
  }
}
set spare_gates [lmap inst $spares {expr {[string match *_tie [$inst getName]] ? [continue] : $inst}}]
set no_spares [expr {[llength $spare_gates] ? {} : [list "no spare cell in the block"]}]

# names
set spare_pattern {^spare_(core|ft|st)_([0-9][0-9])_(tie|(inv|buf|nand|nor|aoi|mux|delay|flop)_[0-9]+)$}
set problems $no_spares
set groups [dict create]
foreach inst $spares {
  if {[regexp $spare_pattern [$inst getName] -> domain number]} {
    dict set groups spare_${domain}_$number $domain
  } else {
    lappend problems "[$inst getName] does not match spare_<domain>_<NN>_<kind>"
  }
}
report spare_names [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $spares] instances named spare_<domain>_<NN>_<kind> in [dict size $groups] groups"}]

set counts [dict create core 0 ft 0 st 0]
foreach domain [dict values $groups] {
  dict incr counts $domain
}
set missing [lmap {domain count} $counts {expr {$count ? [continue] : $domain}}]
report spare_domains [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "no spare group in [join $missing {, }] ([join [lmap {domain count} $counts {string cat "$domain $count"}] {, }])" : "groups in every clock domain: [join [lmap {domain count} $counts {string cat "$domain $count"}] {, }]"}]

# Inputs of every spare on its own group's tie net, which holds nothing else
set problems [concat $no_spares $tie_problems]
set tied_pins 0
foreach inst $spare_gates {
  set low "[spare_group [$inst getName]]_low"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$pin is open"
    } elseif {[$net getName] ne $low} {
      lappend problems "$pin is on [$net getName], not on the tie net $low"
    } elseif {![dict exists $ties $low]} {
      lappend problems "$pin is on $low, which no low tie cell of its group drives"
    } else {
      incr tied_pins
    }
  }
}
dict for {low tie} $ties {
  set net [$block findNet $low]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq $tie} continue
    if {![$iterm isInputSignal] || [spare_group [$inst getName]] ne [spare_group $tie]} {
      lappend problems "$low also holds [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend problems "$low reaches a port"
  }
}
report spare_ties [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$tied_pins inputs of [llength $spare_gates] spare cells on the low outputs of [dict size $ties] tie cells, one for each group"}]

set problems $no_spares
foreach inst $spare_gates {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName] with $loads [expr {$loads == 1 ? "load" : "loads"}]"
    }
  }
}
report spare_outputs [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "no output of the [llength $spare_gates] spare cells drives anything"}]

# Outside the chains: not traced on one, not in the chain map, no scan pin in use
set problems $no_spares
if {!$map_read} {
  lappend problems "no chain map"
}
dict for {name place} $mapped {
  if {[string match spare_* $name]} {
    lappend problems "$name in the chain map at $place"
  }
}
foreach inst $spares {
  set name [$inst getName]
  if {[dict exists $on_chain $name]} {
    lappend problems "$name on chain [dict get $on_chain $name]"
  }
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $ties [[$iterm getNet] getName]]} {
      lappend problems "$name/$pin is on [[$iterm getNet] getName]"
    }
  }
}
report spare_scan [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "none of the [llength $spares] spares on a traced chain or in the chain map, none with a scan pin in use"}]

set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set share [expr {100.0 * $spare_area / $cell_area}]
report spare_area [expr {$share >= 0.7 && $share <= 1.5}] \
  [format "%.1f um2 in %d spares, %.2f %% of the %.1f um2 of standard cells (0.7 to 1.5 %%)" \
    $spare_area [llength $spares] $share $cell_area]

# Routing layers

set layer_number [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10]
set problems {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key] || ![dict exists $layer_number [dict get $settings $key]]} {
    lappend problems "$key not set"
  } elseif {[dict get $layer_number [dict get $settings $key]] > 7} {
    lappend problems "$key is [dict get $settings $key]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] eq "SIGNAL" && [dict get $layer_number $layer] > 7} {
        lappend problems "pin [$bterm getName] on $layer"
      }
    }
  }
}
report signal_layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals from [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], pins on M7 or below"}]

# Supplies: rails on M1 and M2, straps on M8 and M9; short fill pads inside via stacks are allowed.
set problems {}
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      set long_side [microns [expr {max([$box getDX], [$box getDY])}]]
      if {$shape eq "FOLLOWPIN" && $layer in {M1 M2}} continue
      if {$shape eq "DRCFILL" && $long_side < 1.0} continue
      if {$layer in {M8 M9}} {
        dict incr straps $layer
        continue
      }
      lappend problems [format "%s %s on %s (%.2f um)" [$net getName] $shape $layer $long_side]
    }
  }
}
report supply_layers [expr {![llength $problems] && [dict size $straps]}] \
  [expr {[llength $problems] ? "[llength $problems] supply shapes off M1/M2 rails and M8/M9 straps: [join [lrange $problems 0 4] {; }]" : "rails on M1 and M2, straps on [join [dict keys $straps] { and }]"}]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
