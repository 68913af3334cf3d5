# One flat SDC of a mode (MODE is func or shift), port budgets tied to the routed clock trees
source flow/views_load.tcl

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)/pme_top_$::env(MODE).sdc
