# Bad input for flow-ci: one staging macro moved onto its neighbour in the placed design
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
lassign $macros first second
lassign [$second getLocation] x y
$first setPlacementStatus PLACED
$first setLocation [expr {$x + 1000}] $y
$first setPlacementStatus LOCKED
write_db $::env(RESULTS_DIR)/case_macro_overlap.odb
