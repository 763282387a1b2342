# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]

# Put a buffer on each port, since sign-off wants one between every port
# that switches and its logic, then repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_electrical
report_net -connections scan_en

# Repair setup at ideal clocks where the configuration asks for it
if {$place_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place
save_stage
