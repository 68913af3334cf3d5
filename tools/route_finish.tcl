# After detailed routing: laypnr mends the markers and opens that the router's rounds left
puts "finish_route: [finish_route -verbose] markers left"

# A layout that still has opens stops the flow; it is kept for inspection, as a failed global route is.
if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
}
