# After the clock trees: constraints against the trees, repair
set block [ord::get_db_block]

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the trees stand. The flow has cleared SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_report.tcl
report_tree_latency "tree"

# setup and hold at both corners, then legal places for the new cells
repair_timing_helper

# The router detours around the macros' pin edges, which the estimate here doesn't see, and an x1
# gate on such a route broke the slew limit after routing. Every x1 gate that drives a macro input
# is taken up to x2 of the same threshold.
set upsized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach driver_pin [[$iterm getNet] getITerms] {
      if {![$driver_pin isOutputSignal]} continue
      set driver [$driver_pin getInst]
      if {![regexp {^([A-Z][A-Za-z0-9]*)x1_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> base library]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
      set stronger [[ord::get_db] findMaster ${base}x2_$library]
      if {$stronger ne "NULL" && [$driver swapMaster $stronger]} {
        incr upsized
      }
    }
  }
}
puts "macro inputs: $upsized x1 drivers taken to x2"
detailed_placement
check_placement -verbose
