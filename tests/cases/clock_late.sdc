# Bad input for the clock-tree check: core_clk arrives 400 ps late at its pin, so its insertion
# delay must fail the limit.
set_clock_latency -source 400 [get_clocks core_clk]
