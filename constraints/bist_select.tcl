# BIST select register

# Find the select flop by its register name, which synthesis keeps in the flat netlist
set select_pins [get_pins -of_objects [get_cells u_bist?select_q*] -filter "direction == output"]
if {[llength $select_pins] == 0} {
    error "no output pin found on the BIST select register u_bist/select_q"
}

foreach pin $select_pins {
    set held [expr {[string match *QN [get_full_name $pin]] ? 1 - $bist_select : $bist_select}]
    # Hold the select at its mode's value, inverted on an inverting output. The SRAM enables are held low for two cycles on either side of every change of select, so paths through the idle side of the wrapper's mux are never exercised. A bench assertion checks that.
    set_case_analysis $held $pin
}
