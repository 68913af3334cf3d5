# Crossings between core_clk, ft_clk and st_clk

# Every path between two of these clocks ends in the first stage of a sync_2ff, or reads a word that
# a synchronized pointer or request holds steady (command FIFO words, the abort epoch). Each group is
# bounded to one core period from launch to capture, with the clock trees left out, and has no hold
# check. Naming the capturing clock keeps a synchronizer's own reset, which comes from its capturing
# domain, timed as usual.

# core to tiers: command FIFO write pointers and words, core reset state, abort request and epoch
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {ft_clk st_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {ft_clk st_clk}]

# tiers to core: command FIFO read pointers, Gray counts of written lines, tier reset states, abort acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ft_clk st_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {ft_clk st_clk}] -to [get_clocks core_clk]

# fast to slow tier: landed count of the fast-to-slow staging buffer, fast tier reset state
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ft_clk] -to [get_clocks st_clk]
set_false_path -hold -from [get_clocks ft_clk] -to [get_clocks st_clk]

# slow to fast tier: landed count of the slow-to-fast staging buffer, slow tier reset state
set_max_delay 1000 -ignore_clock_latency -from [get_clocks st_clk] -to [get_clocks ft_clk]
set_false_path -hold -from [get_clocks st_clk] -to [get_clocks ft_clk]
