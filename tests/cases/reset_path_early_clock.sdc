# Bad input for make reset-path-case: tier clocks that reach the counting registers 250 ps earlier,
# so that they count a handshake well after the pins show the valid fallen
set_clock_latency -source -250 [get_clocks {ft_clk st_clk}]
