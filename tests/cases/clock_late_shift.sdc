# Bad input for the clock-tree check in shift: scan_clk arrives 400 ps late at its pin, so the
# insertion delay of each of its three trees must fail the limit.
set_clock_latency -source 400 [get_clocks scan_clk]
