# Bad input for flow-ci: the VDD pin of one descriptor queue macro taken off its net
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(RESULTS_DIR)/case_supply_open.odb
