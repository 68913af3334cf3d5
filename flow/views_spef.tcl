# Parasitics of the routed layout for every corner
source flow/views_load.tcl

# The technology LEF has no cut resistance, so every via would count as 0 ohm. flow/rc.tcl gives the
# cut layers the platform's values, as in the flow's own extraction.
set ::env(PLATFORM_DIR) $platform
source flow/rc.tcl

# The platform's rules describe one process corner, so each corner's file holds the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach name {SS TT FF} {
  write_spef $::env(VIEWS_OUT)/pme_top_$name.spef
}
