# Timing repair after the functional change

# Run once for each mode, with that mode's constraints in SDC. Setup is
# judged at the slow corner and hold at the fast one, on the routed wires.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(SDC)]]
set stage eco_repair_$mode
file mkdir $build_dir/reports

# List the endpoints that miss
extract_routed
report_corners ${stage}_before
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
  -format end > $build_dir/reports/${stage}_setup_misses.rpt
report_checks -path_delay min -corner ff -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
  -format end > $build_dir/reports/${stage}_hold_misses.rpt
set setup_slack [worst_slack -max -corner ss]
set hold_slack [worst_slack -min -corner ff]
puts [format "%s: worst setup %.1f ps at ss, worst hold %.1f ps at ff" $stage $setup_slack $hold_slack]

# Mend the misses with every placed cell held, place the repair cells into
# fill near them, and route the nets that changed
if {$setup_slack < 0 || $hold_slack < 0} {
  set start_status [dict create]
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
      lappend new_insts $inst
    }
  }
  puts "$stage: [llength $new_insts] cells added by repair"
  place_into_fill $stage $new_insts $start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1
  extract_routed
} else {
  puts "$stage: no endpoint misses, the database stays as it is"
}

report_stage $stage
report_corners $stage
save_stage
