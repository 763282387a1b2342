# Fill and hand-off views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Fill the rows with decaps of every flavor, and plain fillers in the gaps
# too narrow for one. The kit's decaps carry metal only on M1, under the
# routing, and the deck found no marker beyond a stock block's with them.
set fillers {}
foreach vt $vt_flavors {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Check the wiring and the supply nets
check_power_grid -net VDD
check_power_grid -net VSS

extract_routed
report_clock_skew
report_stage final
save_stage
write_def $build_dir/haiphong_mpt.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/haiphong_mpt.v
