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

# The six gated outputs take their reset from the last stage of a synchronizer, whose clocked edge is
# only the release. At that edge the register ANDed with it (host_ready, update_valid, and in each tier
# port the clocked copy of its reset) is still 0, so the output holds still. In shift, scan_mode holds
# the synchronizer's output at 1. No clocked edge of these stages reaches the outputs, so their hold
# check, which this SDC otherwise makes with scan_clk on every tree, is false.
set_false_path -hold -from [get_cells {u_core_reset_core.stage2* u_fast_reset_fast.stage2* u_slow_reset_slow.stage2*}] \
  -to [get_ports {host_req_ready remap_valid ft_cmd_valid ft_wr_valid st_cmd_valid st_wr_valid}]

# scan_clk clocks the nine reset synchronizers only in the test modes, where scan_mode holds their
# outputs at 1 (the *_step stages after them have no such OR and keep their checks).
# From a last stage it then reaches only the next register of its chain, whose scan input keeps its
# hold check. The registers' data pins and the clock gates' enable pins that the synchronizer's
# output reaches have no such path in any mode, and repair otherwise pads the reset nets for it. The
# list names those pins alone (ENA only on the clock gates), since a pin that is no endpoint makes the
# exception warn (STA-1551).
set_false_path -hold -from [get_clocks scan_clk] \
  -through [get_pins -of_objects [get_cells {u_core_reset_core.stage2* u_fast_reset_core.stage2* u_slow_reset_core.stage2*
    u_core_reset_fast.stage2* u_fast_reset_fast.stage2* u_slow_reset_fast.stage2* u_core_reset_slow.stage2*
    u_fast_reset_slow.stage2* u_slow_reset_slow.stage2*}] -filter "direction == output"] \
  -to [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"] \
    [get_pins -hierarchical */ENA]]

# The take pointer of each tier port's command slots and its written-line count see the port's reset
# as it falls, and they must stop counting a handshake before the pins stop showing it
# (doc/interface.rst, Resets). This bound keeps hold repair off the reset's way into them, and makes
# setup repair keep that way short; make reset-path checks the result on the routed layout.
set_max_delay 200 -ignore_clock_latency \
  -from [get_cells {u_fast_reset_fast.stage2* u_slow_reset_slow.stage2*}] \
  -to [get_pins {u_ft_port.take_gray*/D u_ft_port.written_gray*/D u_st_port.take_gray*/D u_st_port.written_gray*/D}]

# In shift, every output has a 0 ps earliest budget against scan_clk, counted from a reference register
# on the core tree (constraints/scan_ports.sdc). The layout tool times it against that register's
# late clock arrival and sign-off against its early one, and the tier registers' clock parts from the
# reference's at the scan_clk port buffer, so the flow asks for 36 to 38 ps more hold at FF than shift
# sign-off does (release 1.3's layout). Repair padded about 800 tier outputs for it. The flow's budget
# for these outputs takes back 25 ps of that difference and stays stricter than sign-off.
set tier_outputs [get_ports -filter "direction == output" {ft_* st_*}]
unset_output_delay -clock scan_clk -min $tier_outputs
set_output_delay {*}$scan_outside -add_delay -min 25 $tier_outputs
