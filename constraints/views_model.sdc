# Additions for the Liberty models only, read after the mode's flat SDC

# The resets are asserted asynchronously and released through the block's synchronizers, so the
# models give their pins no arcs. The flat SDC keeps the 1.0 ns bound from each pin, which no
# Liberty arc can carry.
set_false_path -from [get_ports {core_rst_n ft_rst_n st_rst_n}]
