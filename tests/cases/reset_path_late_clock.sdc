# Bad input for make reset-path-case: tier clocks that reach the counting registers 150 ps later, so
# that a reset falling well after an edge stops the count of a command taken at that edge
set_clock_latency -source 150 [get_clocks {ft_clk st_clk}]
