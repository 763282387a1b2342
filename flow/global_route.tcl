# Global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Route on M2 to M7 and stop on any overflow
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair what the routes' wires broke, and route the changes
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

check_antennas
estimate_parasitics -global_routing
report_clock_skew
report_stage global_route
save_stage
