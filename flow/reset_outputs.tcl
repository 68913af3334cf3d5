# Short reset paths to the gated valid outputs, built once the clock trees stand
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

namespace eval reset_outputs {
  proc master {inst} {
    return [[$inst getMaster] getName]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }

  proc output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc signal_inputs {inst} {
    return [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }]
  }

  proc is_port {object} {
    return [expr {[$object getTypeName] eq "dbBTerm"}]
  }

  proc is_buffer {inst} {
    return [regexp {^BUF} [master $inst]]
  }

  proc is_inverter {inst} {
    return [regexp {^INV} [master $inst]]
  }

  # Back from a net through buffers and inverters: the source (an output pin or a port), the number of
  # inverters passed and the cells passed
  proc trace_back {net} {
    set inversions 0
    set passed {}
    while 1 {
      if {[llength [$net getBTerms]]} {
        return [list [lindex [$net getBTerms] 0] $inversions $passed]
      }
      set pin [driver $net]
      if {$pin eq "NULL"} {
        return [list NULL $inversions $passed]
      }
      set inst [$pin getInst]
      if {![is_buffer $inst] && ![is_inverter $inst]} {
        return [list $pin $inversions $passed]
      }
      if {[is_inverter $inst]} {
        incr inversions
      }
      lappend passed $inst
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
  }

  proc from_port {net name} {
    set found [lindex [trace_back $net] 0]
    return [expr {$found ne "NULL" && [is_port $found] && [$found getName] eq $name}]
  }

  proc from_inst {net inst} {
    set found [lindex [trace_back $net] 0]
    return [expr {$found ne "NULL" && ![is_port $found] && [$found getInst] eq $inst}]
  }

  # a row along the pins' edge, counted inwards
  proc row_y {top row} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [expr {$top ? [$core yMax] - ($row + 1) * $height : [$core yMin] + $row * $height}]
  }

  proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc microns {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [location $inst] x y
    return [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  proc move {inst x y} {
    set before [microns $inst]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "reset outputs: [$inst getName] ([master $inst]) moved from $before to [microns $inst]"
  }

  proc resize {inst name} {
    set new [[ord::get_db] findMaster $name]
    if {$new eq "NULL"} {
      error "reset outputs: no cell $name for [$inst getName]"
    }
    set old [master $inst]
    if {$old ne $name} {
      $inst swapMaster $new
      puts "reset outputs: [$inst getName] $old taken to $name"
    }
  }

  # the same cell in SLVT
  proc fast_variant {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [master $inst] {_ASAP7_75t_SL} name
    return $name
  }

  proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  # The loads of a net that are not kept go on a buffer beside its driver.
  proc hang_loads {net keep name x y} {
    set moved [lmap iterm [loads $net] {expr {$iterm in $keep ? [continue] : $iterm}}]
    if {![llength $moved]} {
      return NULL
    }
    set block [ord::get_db_block]
    set buffer [new_cell BUFx4f_ASAP7_75t_R ${name}_buffer $x $y]
    set far [odb::dbNet_create $block $name]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $far
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far
    puts "reset outputs: [$buffer getName] takes [llength $moved] loads of [$net getName] at [microns $buffer]"
    return $buffer
  }

  # A pin takes the root net, directly where it needs the same value and no name is given for a
  # buffer, else through a new buffer or inverter beside the root's driver. Returns the new cell and
  # the cells of the chain that the pin no longer hangs on.
  proc feed {iterm root_net inverted name} {
    set old [$iterm getNet]
    set passed [lindex [trace_back $old] 2]
    if {!$inverted && $name eq ""} {
      if {$old ne $root_net} {
        $iterm disconnect
        $iterm connect $root_net
        puts "reset outputs: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [$root_net getName], was [$old getName]"
      }
      return [list NULL $passed]
    }
    lassign [location [[driver $root_net] getInst]] x y
    set cell [new_cell [expr {$inverted ? "INVx3_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}] \
      ${name}_[expr {$inverted ? "inverter" : "buffer"}] $x $y]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$cell findITerm A] connect $root_net
    [$cell findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts "reset outputs: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [$root_net getName] through\
      [$cell getName] ([master $cell]) at [microns $cell], was [$old getName]"
    return [list $cell $passed]
  }

  # Cells of a bypassed chain that drive nothing any more are taken out.
  proc remove_unloaded {cells} {
    set removed 1
    while {$removed} {
      set removed 0
      foreach inst $cells {
        if {[catch {$inst getName}]} continue
        set net [output $inst]
        if {$net ne "NULL" && [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
          puts "reset outputs: [$inst getName] ([master $inst]) drives nothing now and is taken out"
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          set removed 1
        }
      }
    }
  }
}

# Arrivals of the six outputs from their reset pins, with the clear arcs traced
set domains {
  ft_rst_n u_fast_reset_fast {ft_cmd_valid ft_wr_valid}
  st_rst_n u_slow_reset_slow {st_cmd_valid st_wr_valid}
  core_rst_n u_core_reset_core {host_req_ready remap_valid}
}

# Registers of each tier port that take the reset as it falls (the slots' take pointer and the
# written-line count)
set survivor_patterns {
  u_fast_reset_fast {^u_ft_port\\?\.(take_gray|written_gray)\\?\[}
  u_slow_reset_slow {^u_st_port\\?\.(take_gray|written_gray)\\?\[}
}
set clear_arcs $::sta_preset_clear_arcs_enabled
set ::sta_preset_clear_arcs_enabled 1
set arrivals_before {}
foreach {pin synchronizer ports} $domains {
  foreach port $ports {
    set path [lindex [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
      error "reset outputs: no path from $pin to $port"
    }
    dict set arrivals_before $port [get_property [lindex [get_property $path points] end] arrival]
  }
}
set ::sta_preset_clear_arcs_enabled $clear_arcs

# Synchronizer stages, by their register names (the tie cells of their data and set carry the same)
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z]+_reset_[a-z]+)\\?\.(stage[12])\$} [$inst getName] -> synchronizer stage]
      && [$inst findITerm RESETN] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    dict lappend stages $synchronizer,$stage $inst
  }
}

foreach {pin synchronizer ports} $domains {
  # Pin side
  set pin_net [[$block findBTerm $pin] getNet]
  set pin_loads [reset_outputs::loads $pin_net]
  if {[llength $pin_loads] != 1 || ![reset_outputs::is_buffer [[lindex $pin_loads 0] getInst]]} {
    error "reset outputs: $pin drives [llength $pin_loads] pins, expected its input buffer alone"
  }
  set input_buffer [[lindex $pin_loads 0] getInst]
  set clear_net [reset_outputs::output $input_buffer]
  foreach stage {stage1 stage2} {
    set found [expr {[dict exists $stages $synchronizer,$stage] ? [dict get $stages $synchronizer,$stage] : {}}]
    if {[llength $found] != 1} {
      error "reset outputs: expected one flop $synchronizer.$stage with RESETN and QN, found [llength $found]"
    }
    set $stage [lindex $found 0]
  }
  foreach flop [list $stage1 $stage2] {
    lassign [reset_outputs::trace_back [[$flop findITerm RESETN] getNet]] start inversions passed
    if {$start eq "NULL" || ![reset_outputs::is_port $start] || [$start getName] ne $pin || $inversions} {
      error "reset outputs: the clear of [$flop getName] does not come from $pin through buffers"
    }
  }

  # Gates and port buffers, and where the gates take the reset
  set stage_net [[$stage2 findITerm QN] getNet]
  set gates {}
  set scan_gates {}
  foreach port $ports {
    set port_net [[$block findBTerm $port] getNet]
    set port_driver [reset_outputs::driver $port_net]
    if {$port_driver eq "NULL" || ![reset_outputs::is_buffer [$port_driver getInst]] || [llength [reset_outputs::loads $port_net]]} {
      error "reset outputs: $port is not driven by a port buffer alone"
    }
    set port_buffer [$port_driver getInst]
    lassign [reset_outputs::trace_back [[lindex [reset_outputs::signal_inputs $port_buffer] 0] getNet]] gate_pin inversions between
    if {$gate_pin eq "NULL" || [reset_outputs::is_port $gate_pin]} {
      error "reset outputs: no gate drives the port buffer of $port through buffers and inverters"
    }
    set port_inverted [expr {$inversions % 2}]
    set gate [$gate_pin getInst]

    # The reset comes to one input, from the synchronizer's output itself where the gate also takes
    # scan_mode, or else from a two-input gate of that output with scan_mode.
    set reset_pins {}
    set scan_pins {}
    foreach iterm [reset_outputs::signal_inputs $gate] {
      lassign [reset_outputs::trace_back [$iterm getNet]] start parity
      if {$start eq "NULL"} continue
      if {[reset_outputs::is_port $start]} {
        if {[$start getName] eq "scan_mode"} {
          lappend scan_pins $iterm
        }
        continue
      }
      set start_inst [$start getInst]
      if {$start_inst eq $stage2} {
        lappend reset_pins [list $iterm $stage_net [expr {$parity % 2}] NULL]
        continue
      }
      set inputs [reset_outputs::signal_inputs $start_inst]
      if {[llength $inputs] == 2} {
        lassign $inputs first second
        if {([reset_outputs::from_inst [$first getNet] $stage2] && [reset_outputs::from_port [$second getNet] scan_mode])
            || ([reset_outputs::from_inst [$second getNet] $stage2] && [reset_outputs::from_port [$first getNet] scan_mode])} {
          lappend reset_pins [list $iterm [$start getNet] [expr {$parity % 2}] $start_inst]
        }
      }
    }
    lassign [lindex $reset_pins 0] reset_pin root_net parity scan_gate
    if {[llength $reset_pins] != 1 || ($scan_gate eq "NULL" && [llength $scan_pins] != 1)
        || ($scan_gate ne "NULL" && [llength $scan_pins] != 0)} {
      error "reset outputs: [$gate getName] ([reset_outputs::master $gate]) before $port has [llength $reset_pins] inputs\
        from $synchronizer and [llength $scan_pins] from scan_mode, expected one, with or without scan_mode"
    }
    if {$scan_gate ne "NULL" && $scan_gate ni $scan_gates} {
      lappend scan_gates $scan_gate
    }
    puts "reset outputs: $port through [$gate getName] ([reset_outputs::master $gate]) and [$port_buffer getName],\
      reset on [[$reset_pin getMTerm] getName] from [$root_net getName] through $parity inverters,\
      [llength $between] cells between gate and port buffer[expr {$port_inverted ? ", inverting" : ""}]"
    lappend gates [list $port $port_buffer $gate $reset_pin $root_net $parity $between $port_inverted]
  }

  # Pins on the top edge place their cells downwards.
  set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set top [expr {[$pin_box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  # The stages clear from the input buffer, ahead of the slew buffers to the other synchronizers.
  foreach flop [list $stage1 $stage2] {
    set old [[$flop findITerm RESETN] getNet]
    if {$old ne $clear_net} {
      [$flop findITerm RESETN] disconnect
      [$flop findITerm RESETN] connect $clear_net
      puts "reset outputs: [$flop getName] clears from [$input_buffer getName], was [$old getName]"
    }
  }
  reset_outputs::move $input_buffer $pin_x [reset_outputs::row_y $top 0]
  reset_outputs::resize $input_buffer BUFx4f_ASAP7_75t_SL
  reset_outputs::move $stage2 $pin_x [reset_outputs::row_y $top 1]
  reset_outputs::move $stage1 [expr {$pin_x + [[$stage2 getMaster] getWidth]}] [reset_outputs::row_y $top 1]
  reset_outputs::resize $stage2 [reset_outputs::fast_variant $stage2]

  # The synchronizers' clock from the nearest leaf of the same tree, through buffers only. A net that
  # also feeds clock gates or macros sits higher in the tree, about 100 ps early, so only nets whose
  # loads are all registers count as leaves.
  set clock_pin [$stage2 findITerm CLK]
  lassign [reset_outputs::trace_back [$clock_pin getNet]] clock_root inversions
  if {$clock_root eq "NULL" || [reset_outputs::is_port $clock_root] || $inversions} {
    error "reset outputs: the clock of [$stage2 getName] does not come through buffers from one cell"
  }
  set tree_nets [list [$clock_root getNet]]
  set leaf ""
  set leaf_distance 0
  lassign [reset_outputs::location $stage2] stage_x stage_y
  for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set buffers 0
    foreach iterm [reset_outputs::loads $net] {
      if {[reset_outputs::is_buffer [$iterm getInst]]} {
        lappend tree_nets [reset_outputs::output [$iterm getInst]]
        incr buffers
      }
    }
    set registers 0
    set others 0
    foreach iterm [reset_outputs::loads $net] {
      if {[regexp {^(SDF|DFF)} [reset_outputs::master [$iterm getInst]]]} {
        incr registers
      } elseif {![reset_outputs::is_buffer [$iterm getInst]]} {
        incr others
      }
    }
    if {$buffers || $index == 0 || $others || !$registers} continue
    lassign [reset_outputs::location [[reset_outputs::driver $net] getInst]] x y
    set distance [expr {abs($x - $stage_x) + abs($y - $stage_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "reset outputs: no leaf of the tree behind [[$clock_root getInst] getName] clocks registers"
  }
  foreach flop [list $stage1 $stage2] {
    set old [[$flop findITerm CLK] getNet]
    if {![reset_outputs::from_inst $old [$clock_root getInst]]} {
      error "reset outputs: [$flop getName] and [$stage2 getName] are clocked from different trees"
    }
    if {$old ne $leaf} {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $leaf
      puts [format "reset outputs: %s clocked from %s, %.1f um away, was %s" [$flop getName] [$leaf getName] \
        [expr {double($leaf_distance) / $dbu}] [$old getName]]
    }
  }

  # The scan gates go beside the last stage and take its output directly, or through one inverter.
  set changed [list $input_buffer $stage1 $stage2]
  set feeders {}
  set kept {}
  set bypassed {}
  foreach scan_gate $scan_gates {
    reset_outputs::move $scan_gate [expr {$pin_x + 2 * [[$stage2 getMaster] getWidth]}] [reset_outputs::row_y $top 2]
    reset_outputs::resize $scan_gate [reset_outputs::fast_variant $scan_gate]
    lappend changed $scan_gate
    foreach iterm [reset_outputs::signal_inputs $scan_gate] {
      lassign [reset_outputs::trace_back [$iterm getNet]] start parity
      if {![reset_outputs::is_port $start] && [$start getInst] eq $stage2} {
        set inverted [expr {$parity % 2}]
        set name ${synchronizer}_scan_gate[expr {[llength $scan_gates] > 1 ? [lsearch $scan_gates $scan_gate] : ""}]_stage
        lassign [reset_outputs::feed $iterm $stage_net $inverted [expr {$inverted ? $name : ""}]] feeder passed
        lappend bypassed {*}$passed
        lappend kept [expr {$feeder eq "NULL" ? $iterm : [$feeder findITerm A]}]
        if {$feeder ne "NULL"} {
          lappend changed $feeder
          lappend feeders $feeder
        }
      }
    }
  }

  # Each gate and its port buffer go beside the port, and whatever else reads the gate's output
  # hangs on a buffer there.
  foreach entry $gates {
    lassign $entry port port_buffer gate reset_pin root_net parity between port_inverted
    set gate_net [reset_outputs::output $gate]
    if {[llength $between]} {
      [$port_buffer findITerm A] disconnect
      [$port_buffer findITerm A] connect $gate_net
      puts "reset outputs: [$port_buffer getName] takes [$gate getName] directly, past [join [lmap inst $between {$inst getName}] {, }]"
      reset_outputs::remove_unloaded $between
    }
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    reset_outputs::move $port_buffer $port_x [reset_outputs::row_y $top 0]
    reset_outputs::move $gate $port_x [reset_outputs::row_y $top 1]
    # An odd number of inverters past the gate turns the port buffer into an inverter.
    reset_outputs::resize $port_buffer [expr {$port_inverted ? "INVx4_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
    reset_outputs::resize $gate [reset_outputs::fast_variant $gate]
    set inside [reset_outputs::hang_loads $gate_net [list [$port_buffer findITerm A]] ${port}_inside $port_x \
      [reset_outputs::row_y $top 2]]
    if {$inside ne "NULL"} {
      lappend changed $inside
    }

    # the gate's reset from a buffer or an inverter of its own beside the root
    lassign [reset_outputs::feed $reset_pin $root_net $parity ${port}_reset] feeder passed
    lappend bypassed {*}$passed
    lappend kept [$feeder findITerm A]
    lappend feeders $feeder
    lappend changed $feeder $gate $port_buffer
  }

  # The registers that see the reset as it falls must see it early enough that a command or a beat
  # that the port's pins show not taken at an edge is never counted as taken inside. Their clock
  # comes a tree's insertion after the pins' edge, so the reset pins of their cones take the root
  # from buffers of their own beside it, ahead of the rest of the tree (make reset-path checks it).
  if {[dict exists $survivor_patterns $synchronizer]} {
    set pattern [dict get $survivor_patterns $synchronizer]
    set roots [list $stage2 {*}$scan_gates]
    set gate_pins [lmap entry $gates {lindex $entry 3}]
    set entries {}
    set registers 0
    foreach inst [$block getInsts] {
      if {![regexp $pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
      incr registers
      set nets [list [[$inst findITerm D] getNet]]
      set seen {}
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        set pin [reset_outputs::driver $net]
        if {$pin eq "NULL" || [[$pin getInst] findITerm CLK] ne "NULL"} continue
        foreach iterm [reset_outputs::signal_inputs [$pin getInst]] {
          lassign [reset_outputs::trace_back [$iterm getNet]] start parity
          if {$start ne "NULL" && ![reset_outputs::is_port $start] && [$start getInst] in $roots} {
            if {$iterm ni $kept && $iterm ni $gate_pins && [lsearch -index 0 $entries $iterm] < 0} {
              lappend entries [list $iterm [$start getNet] [expr {$parity % 2}]]
            }
          } elseif {[llength $seen] < 256} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    if {!$registers || ![llength $entries]} {
      error "reset outputs: $registers registers match $pattern, [llength $entries] of their cone's pins take the reset"
    }
    set index 0
    foreach entry $entries {
      lassign $entry iterm root parity
      lassign [reset_outputs::feed $iterm $root $parity ${synchronizer}_survivor$index] feeder passed
      lappend bypassed {*}$passed
      lappend kept [$feeder findITerm A]
      lappend feeders $feeder
      lappend changed $feeder
      incr index
    }
    puts "reset outputs: $registers survivor registers, [llength $entries] reset pins in their cones fed beside the root"
  }

  # Everything else that the last stage and the scan gates drove hangs on a buffer beside them.
  foreach root [list $stage2 {*}$scan_gates] {
    lassign [reset_outputs::location $root] root_x root_y
    if {$root eq $stage2} {
      set name ${synchronizer}_stage_rest
    } else {
      set name ${synchronizer}_scan_gate[expr {[llength $scan_gates] > 1 ? [lsearch $scan_gates $root] : ""}]_rest
    }
    reset_outputs::hang_loads [reset_outputs::output $root] $kept $name $root_x $root_y
  }
  reset_outputs::remove_unloaded $bypassed

  # The flow's timer does not trace clear arcs, so it sees slack to spare on these cells and would
  # size them down or take them out. They are kept as built, and so are the nets of the path up to
  # each port buffer, because hold repair put 100 ps on a last stage's output in a trial and up to
  # 296 ps between a gate and its port buffer. The last stages have no hold check to the ports
  # (constraints/flow.sdc), and the port registers' own hold goes on their side of the gate.
  set held [list $clear_net $stage_net]
  foreach inst $changed {
    $inst setDoNotTouch 1
    if {$inst in $scan_gates || $inst in $feeders} {
      lappend held [reset_outputs::output $inst]
    }
  }
  foreach entry $gates {
    lappend held [reset_outputs::output [lindex $entry 1]] [reset_outputs::output [lindex $entry 2]]
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "reset outputs: $pin, [llength $changed] cells and [llength $held] nets kept against repair"
}

estimate_parasitics -placement
set ::sta_preset_clear_arcs_enabled 1
foreach {pin synchronizer ports} $domains {
  foreach port $ports {
    set path [lindex [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
      error "reset outputs: no path from $pin to $port after the change"
    }
    puts [format "reset outputs: %s from %s arrives at %.1f ps, was %.1f ps (placement estimate)" $port $pin \
      [get_property [lindex [get_property $path points] end] arrival] [dict get $arrivals_before $port]]
  }
}
set ::sta_preset_clear_arcs_enabled $clear_arcs
