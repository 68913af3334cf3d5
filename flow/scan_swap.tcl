# Scan swap: every flop becomes its scan twin, with SE on scan_en and SI left for stitching
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Synthesis builds a falling-edge register as DFFHQN behind a clock inverter. Such a flop becomes
# SDFL on the inverter's input, so that its edge shows in its cell (the stitcher heads the chains with
# them) and the clock tree meets no inverter. An inverter left without loads is removed.
set swapped 0
set inverted 0
set kept {}
set clock_inverters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} continue
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    lappend kept $inst
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set driver [driver_iterm $clock_net]
  if {$driver ne "" && [string match INVx* [[[$driver getInst] getMaster] getName]]} {
    set inverter [$driver getInst]
    set clock_net [[$inverter findITerm A] getNet]
    set edge [expr {$edge eq "H" ? "L" : "H"}]
    lappend clock_inverters $inverter
    incr inverted
  }

  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [$inst getName] ([$master getName])"
  }

  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $data_net
  if {$output_net ne "NULL"} {
    [$inst findITerm QN] connect $output_net
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setDoNotTouch $dont_touch
  incr swapped
}

set removed 0
foreach inverter [lsort -unique $clock_inverters] {
  set output_net [[$inverter findITerm Y] getNet]
  if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output_net
    incr removed
  }
}

# Only reset_sync's flops have no scan twin: their asynchronous clear keeps them off the chains.
set unswapped {}
foreach inst $kept {
  if {![string match DFFASR* [[$inst getMaster] getName]] || ![string match *stage* [$inst getName]]} {
    lappend unswapped "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $unswapped]} {
  error "scan swap: flops without a scan twin outside reset_sync: [join [lrange $unswapped 0 9] {, }]"
}

puts "scan swap: $swapped flops swapped ($inverted behind a clock inverter, $removed inverters removed),\
  [llength $kept] reset synchronizer flops kept"
