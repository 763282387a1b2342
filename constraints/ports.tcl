# Port drivers, loads and budgets

# Set drivers and loads. The block's timing views are written without the
# drivers, since a driver would be counted into every arc of the view.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    source [file join $constraints_dir drivers.tcl]
}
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
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_input $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_output $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Time chain 15 against reg_clk, whose registers it shifts
set_input_delay {*}$register_outside -max $scan_input [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max $scan_output [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[15]}]
