# SRAM paths with the OCV stacked on the SRAM derates

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(STACKED_CORNER)
set mode $::env(STACKED_MODE)
# Two threads a session, so that three sessions run beside a sign-off
set_thread_count 2

# Read this corner's libraries alone, as sign-off times one corner a session
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $sram_lef
foreach vt $vt_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $sram_lib
read_db $::env(FLOW_INPUT_DB)

# Read the mode's constraints on the built tree with the extraction
set ::clock_tree_built 1
read_sdc $::env(STACKED_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STACKED_SPEF)

# Find the SRAM instances by their master
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
set srams [get_cells $sram_names]
source $::env(STACKED_CONSTRAINTS)/sram_derates.tcl
set sram_cells [get_lib_cells */$sram_master]

# Write the worst path of each side into and out of the SRAMs
proc write_worst {out derates label} {
  foreach {side direction} {max from max to min from min to} {
    set paths [find_timing_paths -path_delay $side -$direction $::srams -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $out [format "%s %s %s %s none" $label $derates $side $direction]
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s %s %s %s %.1f %s %s" $label $derates $side $direction $slack $start $end]
  }
}

set out [open $::env(STACKED_OUT) w]
puts "[llength $sram_names] SRAMs, corner $corner, mode $mode"
puts $out "srams [llength $sram_names] corner $corner mode $mode"

# Time with the constraints' SRAM derates, then with the OCV stacked on
# them. Constraints that stack the OCV themselves (release 1.2 on) give
# sram_ocv_late and sram_ocv_early, and both timings are then the same.
if {[info exists sram_ocv_late]} {
  write_worst $out [format "%.4f/%.4f/%.4f" [expr {$sram_late_derate * $sram_ocv_late}] \
    [expr {$sram_early_derate * $sram_ocv_early}] [expr {$sram_late_derate * $sram_ocv_late}]] constraints
} else {
  write_worst $out "$sram_late_derate/$sram_early_derate/$sram_late_derate" constraints
}
set late [expr {$sram_late_derate * 1.05}]
set early [expr {$sram_early_derate * 0.95}]
set_timing_derate -late -cell_delay $late $sram_cells
set_timing_derate -early -cell_delay $early $sram_cells
set_timing_derate -late -cell_check $late $sram_cells
write_worst $out [format "%.4f/%.4f/%.4f" $late $early $late] stacked
close $out
