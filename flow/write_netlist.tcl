# Netlist of a stage

read_db $::env(FLOW_INPUT_DB)

# Leave out taps and fill, which have no function
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLOW_NETLIST)
