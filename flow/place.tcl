# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]

# Repair slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design
report_net -connections scan_en

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place
save_stage
