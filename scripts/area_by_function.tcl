# Standard-cell area by function on a layout. Run with openroad -no_init -exit from the project root;
# DEF_FILE names the layout; SYNTH_NETLIST (optional) names the synthesized netlist, against which
# cells kept under their synthesized names are compared to count the ones that repair resized.
# Fill, taps, end caps and decaps are no logic and the macros are left out, as in cell_shares.tcl.
#
# Classes, first match wins:
#   clock tree     every cell on the way from a clock port to the clock pins of registers and
#                  macros: port buffers and scan repeaters, clock muxes (where a functional clock and
#                  scan_clk meet), clock gates (ICG), tree buffers and inverters
#   spares         spare_* (their ties and flops included)
#   hold buffers   hold*
#   timing repair  rebuffer*, split*, clone*, gain*, remap* (cones rebuilt by repair), ...
#   design repair  load_slew*, max_cap*, max_length*, fanout*, wire*
#   reset paths    the buffers and inverters of flow/reset_outputs.tcl (*_reset_buffer, *_inside_buffer, *_survivorN_buffer,
#                  *_rest_buffer and the like)
#   port buffers   input*, output*
#   registers      flip-flops: the area of the plain flop of the same drive, and as "scan" the rest
#                  of a scan flop's area; lockup latches count to scan
#   ties           TIEHI, TIELO
#   logic          the synthesized gates (names _N_) and anything else under a hierarchical name
# A cell under any other name stops the script with exit 1.
if {![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)] || [file size $::env(DEF_FILE)] == 0} {
  puts "area by function: FAIL DEF_FILE is not set or not readable"
  exit 1
}
set netlist ""
if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} {
  set netlist $::env(SYNTH_NETLIST)
  if {![file readable $netlist]} {
    puts "area by function: FAIL SYNTH_NETLIST $netlist is not readable"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [signal_net $iterm] ne ""} {
      return $iterm
    }
  }
  return ""
}
proc is_register {name} {
  return [regexp {^(SDF|DFF|DHL|DLL)} $name]
}

# clock network from every clock port, through all cells that are no registers or macros;
# a clock gate is followed from its CLK pin only
set clock_reach [dict create]
foreach port {core_clk ft_clk st_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "area by function: FAIL clock port $port is missing"
    exit 1
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [is_register $master]} continue
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      dict lappend clock_reach [$inst getName] $port
      set out [output_iterm $inst]
      if {$out ne ""} {
        lappend nets [$out getNet]
      }
    }
  }
}

# plain flop of the same drive for each scan flop
proc plain_twin {master} {
  if {![regexp {^SDF([HL])x(\d)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive lib]} {
    return ""
  }
  if {$drive == 4} {
    return "DFF${edge}Qx4_$lib"
  }
  return "DFF${edge}QNx${drive}_$lib"
}

set order {clock_port_buffers clock_muxes clock_gates clock_tree_buffers hold_buffers timing_repair
  timing_repair_remap design_repair reset_paths port_buffers registers scan_overhead scan_lockup spares ties logic}
foreach class $order {
  set cells($class) 0
  set area($class) 0.0
}
proc add {class n a} {
  set ::cells($class) [expr {$::cells($class) + $n}]
  set ::area($class) [expr {$::area($class) + $a}]
}
set total 0.0
set total_cells 0
set slvt 0
set lvt 0
set unknown {}
set final_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set mname [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $mname]} continue
  set name [$inst getName]
  set a [master_area $master]
  set total [expr {$total + $a}]
  incr total_cells
  if {[string match *_SL $mname]} { incr slvt }
  if {[string match *_L $mname]} { incr lvt }
  dict set final_master $name $mname
  if {[dict exists $clock_reach $name]} {
    set ports [dict get $clock_reach $name]
    if {[regexp {_port_buffer$|_repeater$} $name]} {
      add clock_port_buffers 1 $a
    } elseif {[regexp {^ICG} $mname]} {
      add clock_gates 1 $a
    } elseif {"scan_clk" in $ports && [llength $ports] > 1 && ![regexp {^(BUF|INV|CKINV|HB)} $mname]} {
      add clock_muxes 1 $a
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $mname]} {
      add clock_tree_buffers 1 $a
    } else {
      puts "area by function: FAIL clock cell $name ($mname) is no buffer, gate or mux"
      exit 1
    }
    continue
  }
  if {[string match spare_* $name]} {
    add spares 1 $a
  } elseif {[string match hold* $name]} {
    add hold_buffers 1 $a
  } elseif {[regexp {^remap\d} $name]} {
    add timing_repair_remap 1 $a
  } elseif {[regexp {^(rebuffer|split|clone|gain|sizeup|swap|place)\d} $name]} {
    add timing_repair 1 $a
  } elseif {[regexp {^(load_slew|max_cap|max_length|fanout|wire)\d} $name]} {
    add design_repair 1 $a
  } elseif {[regexp {_(inside|reset|rest|stage|survivor[0-9]+)_(buffer|inverter)$} $name]} {
    add reset_paths 1 $a
  } elseif {[regexp {^(input|output)\d} $name]} {
    add port_buffers 1 $a
  } elseif {[regexp {^(DHL|DLL)} $mname]} {
    add scan_lockup 1 $a
  } elseif {[regexp {^SDF} $mname]} {
    set twin [plain_twin $mname]
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      puts "area by function: FAIL no plain flop for $mname"
      exit 1
    }
    set plain [master_area $twin_master]
    add registers 1 $plain
    add scan_overhead 0 [expr {$a - $plain}]
  } elseif {[regexp {^DFF} $mname]} {
    add registers 1 $a
  } elseif {[regexp {^TIE} $mname]} {
    add ties 1 $a
  } elseif {[regexp {^_\d+_$} $name] || [string first . $name] >= 0} {
    add logic 1 $a
  } else {
    lappend unknown "$name ($mname)"
  }
}
if {[llength $unknown]} {
  puts "area by function: FAIL [llength $unknown] cells of no known class, such as [lrange $unknown 0 4]"
  exit 1
}

puts [format "area by function of %s" $::env(DEF_FILE)]
puts [format "%-22s %7s %10s %7s" class cells um2 "%"]
set sum 0.0
foreach class $order {
  puts [format "%-22s %7d %10.2f %7.2f" $class $cells($class) $area($class) [expr {100.0 * $area($class) / $total}]]
  set sum [expr {$sum + $area($class)}]
}
puts [format "%-22s %7d %10.2f %7.2f" total $total_cells $total 100.0]
if {abs($sum - $total) > 0.01} {
  puts "area by function: FAIL the classes add up to $sum um2, not $total"
  exit 1
}
set clock_total [expr {$area(clock_port_buffers) + $area(clock_muxes) + $area(clock_gates) + $area(clock_tree_buffers)}]
puts [format "clock trees together: %.2f um2; scan (overhead and lockups): %.2f um2; repair (timing, remap, design, hold): %.2f um2" \
  $clock_total [expr {$area(scan_overhead) + $area(scan_lockup)}] \
  [expr {$area(timing_repair) + $area(timing_repair_remap) + $area(design_repair) + $area(hold_buffers)}]]
puts [format "threshold: %d SLVT and %d LVT of %d cells" $slvt $lvt $total_cells]

# Against synthesis: cells kept under their synthesized names whose master changed
if {$netlist ne ""} {
  set f [open $netlist]
  set text [read $f]
  close $f
  set synth [dict create]
  foreach {-> cell name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(} $text] {
    # escaped Verilog names: drop the leading backslash and keep brackets escaped as in the DEF
    if {[string index $name 0] eq "\\"} {
      set name [string range $name 1 end]
    }
    set name [string map {[ \\[ ] \\]} $name]
    dict set synth $name $cell
  }
  set same 0
  set up 0
  set down 0
  set vt_higher 0
  set vt_lower 0
  set other 0
  set scan_swap 0
  set matched 0
  proc vt_rank {lib} { return [lsearch -exact {R L SL} $lib] }
  proc split_master {m} {
    if {[regexp {^(.*?)x(\d+)(p\d+)?(DC)?_ASAP7_75t_([A-Z]+)$} $m -> base d frac dc lib]} {
      set drive $d
      if {$frac ne ""} { set drive "$d.[string range $frac 1 end]" }
      return [list $base$dc $drive $lib]
    }
    return ""
  }
  dict for {name before} $synth {
    if {![dict exists $final_master $name]} continue
    incr matched
    set after [dict get $final_master $name]
    if {$after eq $before} {
      incr same
      continue
    }
    set b [split_master $before]
    set a [split_master $after]
    if {[regexp {^DFF} $before] && [regexp {^SDF} $after]} {
      incr scan_swap
      continue
    }
    if {$b eq "" || $a eq "" || [lindex $a 0] ne [lindex $b 0]} {
      incr other
      continue
    }
    if {[lindex $a 1] > [lindex $b 1]} {
      incr up
    } elseif {[lindex $a 1] < [lindex $b 1]} {
      incr down
    }
    if {[vt_rank [lindex $a 2]] > [vt_rank [lindex $b 2]]} {
      incr vt_lower
    }
    if {[vt_rank [lindex $a 2]] < [vt_rank [lindex $b 2]]} {
      incr vt_higher
    }
  }
  puts [format "against synthesis (%s): %d cells kept their names, %d unchanged, %d to a stronger drive, %d to a weaker drive, %d to a lower threshold, %d to a higher threshold, %d flops to their scan twins, %d to another function" \
    $netlist $matched $same $up $down $vt_lower $vt_higher $scan_swap $other]
}
puts "area by function: done"
