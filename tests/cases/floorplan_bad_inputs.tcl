# Generator of bad inputs for scripts/check_floorplan.tcl: each run damages one target of a good
# placed DEF and writes the result to CASE_DEF (and a settings copy to CASE_SETTINGS where the case
# is about the settings).
# Environment: DEF_FILE, SCAN_MAP, CASE, CASE_DEF, CASE_SETTINGS, CASE_MAP
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chain map: chain -> list of instance names, and each chain's first domain
set chains [dict create]
set chain_domain [dict create]
set file [open $::env(SCAN_MAP)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain position name domain
  dict lappend chains $chain $name
  if {![dict exists $chain_domain $chain]} {
    dict set chain_domain $chain $domain
  }
}
close $file

# pins that continue the chain from a net, through repair buffers and inverter pairs: scan inputs,
# lockup inputs and the scan_out port buffer
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ([regexp {^D[HL]L} $master] && $pin eq "D")} {
      lappend loads $iterm
    } elseif {[regexp {BUF|INV} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {[llength [lmap bterm [$output getBTerms] {expr {[string match scan_out* [$bterm getName]] ? 1 : [continue]}}]]} {
        lappend loads $iterm
      } else {
        set loads [concat $loads [chain_loads $output]]
      }
    }
  }
  return $loads
}

# Exchanges the places of two chain flops that are not neighbours
proc swap_places {first second} {
  set block [ord::get_db_block]
  set x [$block findInst $first]
  set y [$block findInst $second]
  set x_in [[$x findITerm SI] getNet]
  set y_in [[$y findITerm SI] getNet]
  set x_out [[$x findITerm QN] getNet]
  set y_out [[$y findITerm QN] getNet]
  set x_next [chain_loads $x_out]
  set y_next [chain_loads $y_out]
  [$x findITerm SI] disconnect
  [$y findITerm SI] disconnect
  [$x findITerm SI] connect $y_in
  [$y findITerm SI] connect $x_in
  foreach iterm $x_next {
    $iterm disconnect
    $iterm connect $y_out
  }
  foreach iterm $y_next {
    $iterm disconnect
    $iterm connect $x_out
  }
}

# Boxes of the staging macros from west to east
proc staging_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# Output pin of the first logic gate of the netlist that drives a net
proc first_logic_output {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^_[0-9]+_$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
  }
  error "no logic gate drives a net"
}

proc find_chain {pattern} {
  foreach {chain names} $::chains {
    set index [lsearch -glob $names $pattern]
    if {$index > 0 && $index < [llength $names] - 2} {
      return [list $chain $index]
    }
  }
  error "no chain holds $pattern away from its ends"
}

switch $::env(CASE) {
  utilization {
    # a quarter of the logic cells gone
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {^_[0-9]+_$} [$inst getName]] && [incr count] % 4 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  aspect_ratio {
    # ten more rows on top of the core
    set row [lindex [$block getRows] end]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set top [[$block getCoreArea] yMax]
    for {set index 0} {$index < 10} {incr index} {
      odb::dbRow_create $block "EXTRA_$index" $site $x [expr {$top + $index * [$site getHeight]}] R0 HORIZONTAL \
        [$row getSiteCount] [$site getWidth]
    }
  }
  halo_rows {
    # a row west of a staging macro runs 20 sites on into the macro's halo
    set macro [lindex [staging_boxes] 1]
    set found 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] > [lindex $macro 1] && [$box yMax] < [lindex $macro 3] &&
          [$box xMax] < [lindex $macro 0] && [$box xMax] > [lindex $macro 0] - 3 * $dbu} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "no row ends beside the staging macro at x [lindex $macro 0]"
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set count [$row getSiteCount]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {$count + 20}] $spacing
  }
  halo_cells {
    # the end cap at the start of a row east of a staging macro moved against the macro
    set macro [lindex [staging_boxes] 0]
    set found 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match PHY_* [$inst getName]] && [$box yMin] > [lindex $macro 1] && [$box yMax] < [lindex $macro 3] &&
          [$box xMin] > [lindex $macro 2] && [$box xMin] < [lindex $macro 2] + 3 * $dbu} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "no end cap beside the staging macro at x [lindex $macro 2]"
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $macro 2] [$box yMin]
    $inst setPlacementStatus $status
  }
  channels_open {
    # the first staging channel kept at half density between the halos, as release 1.0 did
    lassign [staging_boxes] west east
    set halo [expr {round(2.592 * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[lindex $west 2] + $halo}] [lindex $west 1] \
      [expr {[lindex $east 0] - $halo}] [lindex $west 3]]
    $blockage setMaxDensity 50
  }
  spare_names {
    # a spare named off the pattern
    [$block findInst spare_ft_03_nand_0] rename spare_ft_03_nand2x1
  }
  spare_domains {
    # the slow-tier groups renamed into core, numbered on from the last core group
    set core_groups [llength [lsort -unique [lmap inst [$block getInsts] {
      expr {[regexp {^(spare_core_[0-9]+)_tie$} [$inst getName] -> group] ? $group : [continue]}}]]]
    foreach inst [$block getInsts] {
      if {[regexp {^spare_st_([0-9]+)_(.*)$} [$inst getName] -> number kind]} {
        $inst rename [format "spare_core_%02d_%s" [expr {$core_groups + [scan $number %d]}] $kind]
      }
    }
    foreach net [$block getNets] {
      if {[regexp {^spare_st_([0-9]+)_low$} [$net getName] -> number]} {
        $net rename [format "spare_core_%02d_low" [expr {$core_groups + [scan $number %d]}]]
      }
    }
  }
  spare_ties {
    # one spare input on a logic net instead of its tie net
    set iterm [[$block findInst spare_ft_03_nand_0] findITerm B]
    $iterm disconnect
    $iterm connect [[first_logic_output] getNet]
  }
  spare_outputs {
    # a logic input moved onto a spare inverter's output
    set net [odb::dbNet_create $block spare_st_00_inv_0_y]
    [[$block findInst spare_st_00_inv_0] findITerm Y] connect $net
    foreach iterm [[[first_logic_output] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  spare_scan {
    # a spare flop swapped for its scan twin and stitched into chain 0 behind position 10, in the
    # netlist and in the map, as a stitch run after the spares would do
    set name spare_core_00_flop_0
    set spare [$block findInst $name]
    set low [[$spare findITerm D] getNet]
    lassign [$spare getLocation] x y
    odb::dbInst_destroy $spare
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    [$spare findITerm D] connect $low
    [$spare findITerm CLK] connect $low
    set previous [$block findInst [lindex [dict get $chains 0] 10]]
    [$spare findITerm SE] connect [[$previous findITerm SE] getNet]
    set out [[$previous findITerm QN] getNet]
    set spare_out [odb::dbNet_create $block ${name}_qn]
    foreach iterm [chain_loads $out] {
      $iterm disconnect
      $iterm connect $spare_out
    }
    [$spare findITerm QN] connect $spare_out
    [$spare findITerm SI] connect $out

    set in [open $::env(SCAN_MAP)]
    set lines [split [string trimright [read $in] "\n"] "\n"]
    close $in
    set map [open $::env(CASE_MAP) w]
    foreach line $lines {
      lassign [split $line "\t"] chain position instance domain
      if {$chain eq "0" && $position > 10} {
        set line [join [list $chain [expr {$position + 1}] $instance $domain] "\t"]
      }
      puts $map $line
      if {$chain eq "0" && $position == 10} {
        puts $map [join [list 0 11 $name $domain] "\t"]
      }
    }
    close $map
  }
  spare_area {
    # every group with an odd number removed
    foreach inst [$block getInsts] {
      if {[regexp {^spare_[a-z]+_([0-9]+)_} [$inst getName] -> number] && [scan $number %d] % 2} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[regexp {^spare_[a-z]+_([0-9]+)_low$} [$net getName] -> number] && [scan $number %d] % 2} {
        odb::dbNet_destroy $net
      }
    }
  }
  pins_fast_tier {
    # one fast-tier pin moved into the slow tier's half
    set width [expr {double([[$block getDieArea] dx]) / $dbu}]
    place_pin -pin_name ft_cmd_valid -layer M5 -location [list [expr {0.8 * $width}] 0] -force_to_die_boundary
  }
  staging_macros {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
      }
    }
  }
  queue_macros {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
      }
    }
  }
  scan_lockups {
    # a core flop and a fast-tier flop change places, so two chains cross domains unlatched
    foreach {chain domain} $chain_domain {
      set chain_of($domain) $chain
    }
    set core_chain $chain_of(core_clk)
    set fast_chain $chain_of(ft_clk)
    swap_places [lindex [dict get $chains $core_chain] 10] [lindex [dict get $chains $fast_chain] 10]
  }
  scan_heads {
    # the first falling-edge flop goes behind rising-edge ones
    foreach {chain names} $chains {
      set head [$block findInst [lindex $names 0]]
      if {[string match SDFL* [[$head getMaster] getName]]} break
    }
    foreach name [lrange $names 2 end] {
      if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} break
    }
    swap_places [lindex $names 0] $name
  }
  scan_chain_length {
    # chain 0 runs on into chain 1
    set first [lindex [dict get $chains 0] end]
    set second [lindex [dict get $chains 1] 0]
    set out [[[$block findInst $first] findITerm QN] getNet]
    foreach iterm [chain_loads $out] {
      $iterm disconnect
    }
    set iterm [[$block findInst $second] findITerm SI]
    $iterm disconnect
    $iterm connect $out
  }
  scan_stage1 {
    # a synchronizer first stage moves to the end of its chain
    lassign [find_chain *stage1*] chain index
    set names [dict get $chains $chain]
    swap_places [lindex $names $index] [lindex $names end]
  }
  scan_enable_tree {
    # every scan enable straight on the port's net
    set net [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
      if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  supply_layers {
    # a VDD strap on M5
    set net [$block findNet VDD]
    set wire [odb::dbSWire_create $net ROUTED]
    set die [$block getDieArea]
    set y [expr {[$die yMin] + [$die dy] / 2}]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M5] [$die xMin] $y [$die xMax] [expr {$y + 200}] STRIPE
  }
  signal_layers {
    # settings that let signals onto M9
    set in [open flow/config.mk]
    set text [read $in]
    close $in
    regsub -line {^export MAX_ROUTING_LAYER = .*$} $text {export MAX_ROUTING_LAYER = M9} text
    set out [open $::env(CASE_SETTINGS) w]
    puts -nonewline $out $text
    close $out
  }
  scan_map {
    # the names of two neighbours exchanged in the map only
    set in [open $::env(SCAN_MAP)]
    set lines [split [string trimright [read $in] "\n"] "\n"]
    close $in
    set first [split [lindex $lines 4] "\t"]
    set second [split [lindex $lines 5] "\t"]
    set lines [lreplace $lines 4 5 [join [lreplace $first 2 2 [lindex $second 2]] "\t"] \
      [join [lreplace $second 2 2 [lindex $first 2]] "\t"]]
    set out [open $::env(CASE_MAP) w]
    puts $out [join $lines "\n"]
    close $out
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

write_def $::env(CASE_DEF)
