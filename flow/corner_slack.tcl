# Slack by corner

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Estimate the wires from the global routes where they stand
if {[info exists ::env(CORNER_SPEF)]} {
  foreach corner $corner_names {
    read_spef -corner $corner $::env(CORNER_SPEF)
  }
} else {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Report the worst setup and hold at each corner, with the five worst paths
set report [open $::env(CORNER_REPORT) w]
foreach corner $corner_names {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  puts $line
  puts $report $line
}
close $report
foreach corner $corner_names {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > [file rootname $::env(CORNER_REPORT)]_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > [file rootname $::env(CORNER_REPORT)]_${corner}_hold.rpt
}
