# Macro clock pins off the clock nets while the trees are built
set block [ord::get_db_block]

# The tree builder puts macros on a tree of their own, which clocks them well apart from the
# registers that launch and capture their pins. Their clock pins are taken off here and joined to
# the register tree next to them once it stands (cts_repair.tcl). Each staging macro gets its write
# clock from one tier and its read clock from the other, so each pin keeps the name of its net.
# The macros' LEF marks no pin as a clock, so the pins go by their Liberty names.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $::macro_clock_pins] pins taken off their nets"

# core_clk port buffer
# The port would otherwise meet its clock mux directly. The tree builder starts below the buffer.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] core_clk_port_buffer]
set port_loads [$port_net getITerms]
set buffered [odb::dbNet_create $block core_clk_buffered]
$buffered setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $buffered
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $buffered
set core [$block getCoreArea]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
global_connect
puts "core_clk: port buffer [[$port_buffer getMaster] getName] drives [llength $port_loads] pins"
