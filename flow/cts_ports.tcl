# Before the clock trees: a buffer at each clock port, and each functional clock's mux beside it
set block [ord::get_db_block]

# The macros stay on the clock nets while the trees are built. The tree builder balances their clock
# pins with the registers around them, which the earlier scheme of hanging them on leaf nets after
# the tree did not (40 to 60 ps late in runs 5 and 6).

# Clock port buffers and muxes
# Each clock port gets a buffer at its pin, so the port drives a short wire and the tree builder starts
# below the buffer. A functional clock's mux (scan_clk in shift) is moved beside that buffer, as the plan
# places it, because the placer had left the slow clock's mux a long wire away from its pin.
set core [$block getCoreArea]
foreach clock {core_clk ft_clk st_clk scan_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] ${clock}_port_buffer]
  set port_loads [$port_net getITerms]
  set buffered [odb::dbNet_create $block ${clock}_buffered]
  $buffered setSigType CLOCK
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $buffered
  set width [[$port_buffer getMaster] getWidth]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 4 * $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set y [expr {$y - ($y - [$core yMin]) % 270}]
  # scan_clk's pin is next to core_clk's, whose buffer and mux take the top row there.
  if {$clock eq "scan_clk"} {
    set y [expr {$y - 270}]
  }
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED

  set muxes {}
  if {$clock ne "scan_clk"} {
    foreach iterm $port_loads {
      set mux [$iterm getInst]
      if {[lsearch -exact $muxes $mux] < 0} {
        lappend muxes $mux
      }
    }
    if {[llength $muxes] != 1} {
      error "clock ports: $clock drives [llength $muxes] cells, expected its mux alone"
    }
    [lindex $muxes 0] setLocation [expr {$x + $width}] $y
    [lindex $muxes 0] setPlacementStatus PLACED
  }
  puts "clock ports: $clock buffered by [[$port_buffer getMaster] getName], [llength $port_loads] pins[expr {[llength $muxes] ? ", mux [[lindex $muxes 0] getName] beside it" : ""}]"
}

global_connect
