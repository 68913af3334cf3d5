# Reset pins

# The three resets are asserted asynchronously and released through reset_sync, so they carry no
# input delay. The bound keeps the assertion within a core period of the pin in every domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ft_rst_n st_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ft_rst_n st_rst_n}]
