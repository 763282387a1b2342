# Detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Route on the global routes' guides
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_signal_layer -verbose 1

# Repair antennas and route the repairs
if {![check_antennas]} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
}

extract_routed
report_clock_skew
report_stage route
save_stage
