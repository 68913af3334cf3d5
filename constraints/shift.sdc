# Scan shift mode for sign-off
set sdc_mode shift
source constraints/clocks.sdc

# The clock muxes select scan_clk for every domain in this mode.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift, and the muxes block them anyway.
set_case_analysis 0 [get_ports {core_clk ft_clk st_clk}]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/scan_ports.sdc
source constraints/resets.sdc
