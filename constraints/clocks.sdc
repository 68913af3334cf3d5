# Clocks, uncertainty and derates, shared by every mode; the top file sets sdc_mode (func, shift or flow).

# functional clocks
if {$sdc_mode ne "shift"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name ft_clk -period 1250 [get_ports ft_clk]
  create_clock -name st_clk -period 1500 [get_ports st_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 35 [get_clocks ft_clk]
  set_clock_uncertainty -setup 45 [get_clocks st_clk]
  set_clock_uncertainty -hold 10 [get_clocks {core_clk ft_clk st_clk}]
}

# scan shift clock
if {$sdc_mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
