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

# Mend the setup misses, or the paths under the configuration's threshold,
# and where the configuration asks for it the hold paths under the hold
# margin of BIST mode, then route the edits
set repair_setup [expr {[worst_slack -max] < $bist_repair_below}]
set repair_hold [expr {$bist_hold_repair && [worst_slack -min] < $bist_hold_margin}]
if {$repair_setup || $repair_hold} {
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -setup_margin $bist_setup_margin
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $bist_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_bist_drc.rpt -verbose 1
  extract_routed
}

report_stage eco_bist
save_stage
