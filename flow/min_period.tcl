# Minimum period with and without the SRAM derates, and with the OCV on them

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

# Take the 1.2 GHz grade's SRAM derates where the constraints set none
if {![info exists sram_late_derate]} {
  source $::env(PERIOD_SRAM_DERATES)
}

# Set the SRAM's derates in every mode (late, early, setup check). A flow
# with one mode times the constraints that it was given, in scene ss.
proc set_sram_derates {late early check} {
  set sram_cells [get_lib_cells */$::sram_master]
  if {[llength $::timing_modes] == 0} {
    set_timing_derate -late -cell_delay $late $sram_cells
    set_timing_derate -early -cell_delay $early $sram_cells
    set_timing_derate -late -cell_check $check $sram_cells
    return
  }
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    set_timing_derate -late -cell_delay $late $sram_cells
    set_timing_derate -early -cell_delay $early $sram_cells
    set_timing_derate -late -cell_check $check $sram_cells
  }
  set_mode [lindex $::timing_modes 0]
}

if {[llength $timing_modes] == 0} {
  set period_scenes [list [file rootname [file tail $::env(SDC)]] ss]
} else {
  set period_scenes {func ss bist ss_bist}
}

# Read each derate set's worst setup slack at SS in each mode. Every setup
# check of these modes, the port budgets and the crossing bounds included,
# moves one for one with the core period, so the minimum period is the
# period less that slack.
set period [expr {[get_property [get_clocks clk] period]}]
set report [open $::env(PERIOD_REPORT) w]
set header [format "%-40s" "SRAM derates (late, early, setup check)"]
foreach {mode scene} $period_scenes {
  append header [format " %12s %12s" "$mode slack" "$mode period"]
}
puts $report $header
# The kit's ratios with the 5% OCV on top are release 1.2's constraints
set ocv_late [format %.4f [expr {$sram_late_derate * 1.05}]]
set ocv_early [format %.4f [expr {$sram_early_derate * 0.95}]]
foreach {name late early check} [list \
    "kit ratios, OCV ($ocv_late, $ocv_early, $ocv_late)" $ocv_late $ocv_early $ocv_late \
    "kit ratios ($sram_late_derate, $sram_early_derate, $sram_late_derate)" $sram_late_derate $sram_early_derate $sram_late_derate \
    "release 1.1 (1.10, 0.90, 1.00)" 1.10 0.90 1.00 \
    "none beyond OCV (1.05, 0.95, 1.00)" 1.05 0.95 1.00] {
  puts "Timing with SRAM derates: $name"
  set_sram_derates $late $early $check
  set line [format "%-40s" $name]
  foreach {mode scene} $period_scenes {
    set slack [worst_slack -max -scene $scene]
    append line [format " %9.1f ps %9.1f ps" $slack [expr {$period - $slack}]]
  }
  puts $line
  puts $report $line
  if {$late == $sram_late_derate || $late == $ocv_late} {
    foreach {mode scene} $period_scenes {
      set path [lindex [find_timing_paths -path_delay max -scene $scene -group_path_count 1 -sort_by_slack] 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $report [format "  worst %s path at these derates: %s -> %s" $mode $start $end]
    }
  }
}
close $report
