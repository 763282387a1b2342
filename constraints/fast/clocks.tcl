# Clocks and derates of the 1.2 GHz grade

# Create the core and register clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Set the clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM's typical view to the kit's corners. Its clock-to-output
# and setup check take the SS-to-TT ratio late and its clock-to-output the
# FF-to-TT ratio early; the hold check stays typical, since no early check
# derate is set.
source [file join [file dirname [info script]] sram_derates.tcl]
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay $sram_early_derate $sram_cells
set_timing_derate -late -cell_delay $sram_late_derate $sram_cells
set_timing_derate -late -cell_check $sram_late_derate $sram_cells
