# Abstract of the routed layout
source flow/views_load.tcl
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/pme_top.lef
