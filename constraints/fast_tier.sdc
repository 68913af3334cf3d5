# Fast tier port, ft_clk
set ft_outside [at_mean_arrival ft_clk]

# commands
set_input_delay {*}$ft_outside -max 550 [get_ports ft_cmd_ready]
set_input_delay {*}$ft_outside -min 0 [get_ports ft_cmd_ready]
set_output_delay {*}$ft_outside -max 600 [get_ports {ft_cmd_valid ft_cmd_addr* ft_cmd_write ft_cmd_host ft_cmd_tag*}]
set_output_delay {*}$ft_outside -min 0 [get_ports {ft_cmd_valid ft_cmd_addr* ft_cmd_write ft_cmd_host ft_cmd_tag*}]

# read returns
set_input_delay {*}$ft_outside -max 550 [get_ports {ft_rd_valid ft_rd_data*}]
set_input_delay {*}$ft_outside -min 0 [get_ports {ft_rd_valid ft_rd_data*}]

# write data
set_input_delay {*}$ft_outside -max 550 [get_ports ft_wr_ready]
set_input_delay {*}$ft_outside -min 0 [get_ports ft_wr_ready]
set_output_delay {*}$ft_outside -max 600 [get_ports {ft_wr_valid ft_wr_data*}]
set_output_delay {*}$ft_outside -min 0 [get_ports {ft_wr_valid ft_wr_data*}]
