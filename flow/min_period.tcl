# Minimum period with and without the SRAM derates

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Time the routed wires in every scene
foreach corner $corner_names {
  read_spef -corner $corner $::env(PERIOD_SPEF)
}
dict for {mode scenes} $mode_scenes {
  foreach scene $scenes {
    read_spef -corner $scene $::env(PERIOD_SPEF)
  }
}

# Set the SRAM's derates in every mode (late, early, setup check)
proc set_sram_derates {late early check} {
  set sram_cells [get_lib_cells */$::sram_master]
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    set_timing_derate -late -cell_delay $late $sram_cells
    set_timing_derate -early -cell_delay $early $sram_cells
    set_timing_derate -late -cell_check $check $sram_cells
  }
  set_mode [lindex $::timing_modes 0]
}

# Read each derate set's worst setup slack at SS in func and bist. Every
# setup check of these modes, the port budgets and the crossing bounds
# included, moves one for one with the core period, so the minimum period
# is the period less that slack.
set period [expr {[get_property [get_clocks clk] period]}]
set report [open $::env(PERIOD_REPORT) w]
puts $report [format "%-40s %12s %12s %12s %12s" "SRAM derates (late, early, setup check)" "func slack" "func period" "bist slack" "bist period"]
foreach {name late early check} [list \
    "kit ratios ($sram_late_derate, $sram_early_derate, $sram_late_derate)" $sram_late_derate $sram_early_derate $sram_late_derate \
    "release 1.1 (1.10, 0.90, 1.00)" 1.10 0.90 1.00 \
    "none beyond OCV (1.05, 0.95, 1.00)" 1.05 0.95 1.00] {
  puts "Timing with SRAM derates: $name"
  set_sram_derates $late $early $check
  set func_slack [worst_slack -max -scene ss]
  set bist_slack [worst_slack -max -scene ss_bist]
  set line [format "%-40s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $name $func_slack [expr {$period - $func_slack}] \
    $bist_slack [expr {$period - $bist_slack}]]
  puts $line
  puts $report $line
}
close $report
