# Table of a routed layout for scripts/layout_picture.py: outline, macros, pins and cells by clock domain
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains {core_clk ft_clk st_clk}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# cell kinds
set kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set type macro
  } elseif {[string match spare_* [$inst getName]]} {
    set type spare
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set type physical
  } elseif {[regexp {^TIE} $name]} {
    set type tie
  } elseif {[regexp {^ICG} $name]} {
    set type gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    set type register
  } else {
    set type logic
  }
  dict set kind $inst $type
}

proc is_input {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

# Clock network, walked forward from each clock port through buffers, muxes and gates. The
# functional ports give the domains. scan_clk is walked too, only to mark its own tree, and
# a register reached by it alone has no domain.
set clock_cells [dict create]
set reached [dict create]
set macro_clocks [dict create]
foreach port [concat $domains scan_clk] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "layout picture: no clock port $port"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![is_input $iterm]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [dict get $kind $inst] {
        register {
          if {$pin ne "CLK"} {
            error "layout picture: $port reaches the data pin $pin of [$inst getName]"
          }
          if {$port ne "scan_clk"} {
            dict lappend reached $inst $port
          }
          continue
        }
        macro {
          if {$port ne "scan_clk"} {
            dict lappend macro_clocks $inst "$pin=$port"
          }
          continue
        }
        gate {
          if {$pin ne "CLK"} {
            error "layout picture: $port reaches the enable pin $pin of [$inst getName]"
          }
          if {$port ne "scan_clk"} {
            dict lappend reached $inst $port
          }
        }
      }
      dict set clock_cells $inst 1
      foreach output [$inst getITerms] {
        if {[is_output $output] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Every register and clock gate must see exactly one functional clock.
set domain_of [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {[dict get $kind $inst] ni {register gate}} continue
  set ports [expr {[dict exists $reached $inst] ? [lsort -unique [dict get $reached $inst]] : {}}]
  if {[llength $ports] != 1} {
    lappend unclocked "[$inst getName] {$ports}"
    continue
  }
  dict set domain_of $inst [lindex $ports 0]
}
if {[llength $unclocked]} {
  error "layout picture: [llength $unclocked] registers or gates without a single functional clock,\
    first [lrange $unclocked 0 4]"
}

# Logic takes the domain of the nearest register or gate enable in its fan-out, so the walk goes
# backward level by level from their data pins. Scan enable pins are left out, which leaves the
# scan enable tree without a domain.
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set logic_domain [dict create]
set level {}
foreach inst [dict keys $domain_of] {
  lappend level [list $inst [dict get $domain_of $inst]]
}
while {[llength $level]} {
  set next {}
  foreach item $level {
    lassign $item sink domain
    foreach iterm [$sink getITerms] {
      if {![is_input $iterm] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SE}} continue
      foreach driver [drivers [$iterm getNet]] {
        if {[dict get $kind $driver] ne "logic" || [dict exists $clock_cells $driver]} continue
        if {[dict exists $logic_domain $driver]} continue
        dict set logic_domain $driver $domain
        lappend next [list $driver $domain]
      }
    }
  }
  set level $next
}
set by_fanout [dict size $logic_domain]

# Logic that reaches no register takes the domain of the nearest register that drives it.
set level {}
set visited [dict create]
foreach inst [dict keys $domain_of] {
  if {[dict get $kind $inst] eq "register"} {
    lappend level [list $inst [dict get $domain_of $inst]]
  }
}
while {[llength $level]} {
  set next {}
  foreach item $level {
    lassign $item source domain
    foreach iterm [$source getITerms] {
      if {![is_output $iterm] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![is_input $load]} continue
        set inst [$load getInst]
        if {[dict get $kind $inst] ne "logic" || [dict exists $clock_cells $inst]} continue
        if {[dict exists $visited $inst]} continue
        dict set visited $inst 1
        if {![dict exists $logic_domain $inst]} {
          dict set logic_domain $inst $domain
        }
        lappend next [list $inst $domain]
      }
    }
  }
  set level $next
}
set by_fanin [expr {[dict size $logic_domain] - $by_fanout}]

# table
set table [open $::env(TABLE_FILE) w]
puts $table "die\t[join [box_um [$block getDieArea]] \t]"
puts $table "core\t[join [box_um [$block getCoreArea]] \t]"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts $table "pin\t[$bterm getName]\t[$bterm getIoType]\t[um $x]\t[um $y]"
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "layout picture: port [$bterm getName] is not placed"
  }
}

set count [dict create]
foreach inst [$block getInsts] {
  set type [dict get $kind $inst]
  set name [$inst getName]
  if {$type eq "physical"} continue
  if {$type eq "macro"} {
    set clocks [expr {[dict exists $macro_clocks $inst] ? [lsort -unique [dict get $macro_clocks $inst]] : {}}]
    puts $table "macro\t$name\t[[$inst getMaster] getName]\t[join [box_um [$inst getBBox]] \t]\t[join $clocks { }]"
    continue
  }
  if {$type eq "spare"} {
    set class spare
  } elseif {[dict exists $clock_cells $inst]} {
    set class clock
  } elseif {[dict exists $domain_of $inst]} {
    set class [dict get $domain_of $inst]
  } elseif {[dict exists $logic_domain $inst]} {
    set class [dict get $logic_domain $inst]
  } else {
    set class none
  }
  dict incr count $class
  puts $table "cell\t$name\t[[$inst getMaster] getName]\t$class\t[join [box_um [$inst getBBox]] \t]"
}
close $table

puts "layout picture: logic by fan-out $by_fanout, by fan-in $by_fanin"
foreach class [concat $domains clock none spare] {
  puts "layout picture: $class [expr {[dict exists $count $class] ? [dict get $count $class] : 0}] cells"
}
