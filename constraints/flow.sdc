# Layout flow: both modes at once, with scan_mode and scan_en left free so that placement, the clock
# tree and repair see the shift paths through the clock gates.
set sdc_mode flow
source constraints/clocks.sdc

# scan_clk reaches the same registers as the functional clocks through the clock muxes, but never at
# the same time as them.
set_clock_groups -physically_exclusive -group {core_clk ft_clk st_clk} -group scan_clk

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/fast_tier.sdc
source constraints/slow_tier.sdc
source constraints/scan_ports_func.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
