# Scan ports in functional mode, core_clk

# With scan_en at 0 the chains hold still, so scan_in and scan_out carry no data here. They are timed
# against core_clk, the clock of the north edge where they sit, so that every port keeps a budget.
# It is 100 ps, because scan_in feeds falling-edge chain heads that have half a core period. Chains in
# the tier domains then fall under the crossing bounds.
set scan_func_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_func_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$scan_func_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_func_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$scan_func_outside -min 0 [get_ports scan_out*]
