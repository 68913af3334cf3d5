# Every data port in scan shift, scan_clk
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {host_req_valid host_req_addr* host_req_opcode* host_req_tag* remap_ready
                             ft_cmd_ready ft_rd_valid ft_rd_data* ft_wr_ready
                             st_cmd_ready st_rd_valid st_rd_data* st_wr_ready
                             scan_mode scan_en scan_in*}]

# The flow's SDC gives these ports their functional budgets as well, hence -add_delay.
set_input_delay {*}$scan_outside -add_delay -max 2000 $shift_inputs
set_input_delay {*}$scan_outside -add_delay -min 0 $shift_inputs
set_output_delay {*}$scan_outside -add_delay -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -add_delay -min 0 [all_outputs]
