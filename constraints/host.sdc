# Host request and remap update ports, core_clk
set core_outside [at_mean_arrival core_clk]

# host request
set_input_delay {*}$core_outside -max 400 [get_ports {host_req_valid host_req_addr* host_req_opcode* host_req_tag*}]
set_input_delay {*}$core_outside -min 0 [get_ports {host_req_valid host_req_addr* host_req_opcode* host_req_tag*}]
set_output_delay {*}$core_outside -max 400 [get_ports host_req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports host_req_ready]

# remap update
set_input_delay {*}$core_outside -max 400 [get_ports remap_ready]
set_input_delay {*}$core_outside -min 0 [get_ports remap_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {remap_valid remap_slow_page* remap_fast_page* remap_status* remap_lines* remap_started*}]
set_output_delay {*}$core_outside -min 0 [get_ports {remap_valid remap_slow_page* remap_fast_page* remap_status* remap_lines* remap_started*}]
