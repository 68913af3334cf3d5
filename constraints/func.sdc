# Functional mode for sign-off
# Paths count from the project root, where every tool that reads these files runs.
set sdc_mode func
source constraints/clocks.sdc

# The clock muxes select the functional clocks in this mode.
set_case_analysis 0 [get_ports scan_mode]
# The scan flops load their functional data in this mode.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped outside scan shift.
set_case_analysis 0 [get_ports scan_clk]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/fast_tier.sdc
source constraints/slow_tier.sdc
source constraints/scan_ports_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
