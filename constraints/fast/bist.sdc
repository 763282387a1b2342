# Memory BIST mode, 1.2 GHz grade

set fast_dir [file dirname [info script]]
set constraints_dir [file dirname $fast_dir]

# Set the clock periods from the design description
source [file join $fast_dir periods.tcl]
source [file join $fast_dir clocks.tcl]

# Hold scan_en low, since the scan chains shift only in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, since it only bypasses the reset synchronizers for scan.
set_case_analysis 0 [get_ports test_mode]

# Give the SRAMs to the BIST engine
set bist_select 1
source [file join $constraints_dir bist_select.tcl]

# Set the port budgets, in ps whatever the period
set request_input 400
set response_output 450
set register_input 2000
set register_output 2000
set scan_input 400
set scan_output 450
source [file join $constraints_dir ports.tcl]

# Bound the crossings and the raw resets
source [file join $constraints_dir crossings.tcl]
