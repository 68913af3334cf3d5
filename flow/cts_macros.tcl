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
