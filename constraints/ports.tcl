# Port drivers, loads and budgets

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports reg_*]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Lookup and update requests
set requests [get_ports {lk?_valid lk?_addr* up?_valid up?_addr* up?_data*}]
set_input_delay {*}$core_outside -max $request_input $requests
set_input_delay {*}$core_outside -min 0 $requests

# Lookup responses and ready outputs
set responses [get_ports {lk?_ready lk?_rsp_* up?_ready}]
set_output_delay {*}$core_outside -max $response_output $responses
set_output_delay {*}$core_outside -min 0 $responses

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max $register_input $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -max $register_output $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan chains
set_input_delay {*}$core_outside -max $scan_input [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_output [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
