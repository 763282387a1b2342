# Scan shift mode, 1.2 GHz grade

set fast_dir [file dirname [info script]]
set constraints_dir [file dirname $fast_dir]

# Set the tester clock on both clocks
set core_period 10000
set register_period 10000
source [file join $fast_dir clocks.tcl]

# Hold scan_en high, since the chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, since it bypasses the reset synchronizers while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Set the tester's port budgets
set request_input 4000
set response_output 4000
set register_input 4000
set register_output 4000
set scan_input 4000
set scan_output 4000
source [file join $constraints_dir ports.tcl]

# Bound the crossings and the raw resets
source [file join $constraints_dir crossings.tcl]
