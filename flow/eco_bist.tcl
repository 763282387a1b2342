# Engineering change in BIST mode

# Time the routed design with the BIST constraints. The functional ones hold
# the BIST select constant, so no earlier stage sees the SRAMs' test address
# and write data paths. Leave the database as it is where they meet timing.
source [file join [file dirname [info script]] settings.tcl]
set ::env(SDC) $bist_sdc
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

extract_routed
report_stage eco_bist_before

# Mend the setup misses, then route the edits
if {[worst_slack -max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $bist_setup_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_bist_drc.rpt -verbose 1
  extract_routed
}

report_stage eco_bist
save_stage
