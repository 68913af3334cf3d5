# Slow tier port, st_clk
set st_outside [at_mean_arrival st_clk]

# commands
set_input_delay {*}$st_outside -max 650 [get_ports st_cmd_ready]
set_input_delay {*}$st_outside -min 0 [get_ports st_cmd_ready]
set_output_delay {*}$st_outside -max 700 [get_ports {st_cmd_valid st_cmd_addr* st_cmd_write st_cmd_host st_cmd_tag*}]
set_output_delay {*}$st_outside -min 0 [get_ports {st_cmd_valid st_cmd_addr* st_cmd_write st_cmd_host st_cmd_tag*}]

# read returns
set_input_delay {*}$st_outside -max 650 [get_ports {st_rd_valid st_rd_data*}]
set_input_delay {*}$st_outside -min 0 [get_ports {st_rd_valid st_rd_data*}]

# write data
set_input_delay {*}$st_outside -max 650 [get_ports st_wr_ready]
set_input_delay {*}$st_outside -min 0 [get_ports st_wr_ready]
set_output_delay {*}$st_outside -max 700 [get_ports {st_wr_valid st_wr_data*}]
set_output_delay {*}$st_outside -min 0 [get_ports {st_wr_valid st_wr_data*}]
