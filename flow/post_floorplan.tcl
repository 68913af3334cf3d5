# After the floorplan: scan flops, then shared ties at the macros
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
