# Engineering change on the routed design

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Mend the last hold and setup misses on the routed wires, and route the edits
extract_routed
global_route -start_incremental
if {[llength $electrical_free_ports]} {
  repair_electrical
}
repair_timing -hold -hold_margin 0
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

extract_routed
report_clock_skew
report_stage eco
save_stage
