# Fill and hand-off views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Fill the rows with plain fillers of every flavor, since decaps added after
# routing can break spacing to the wires
set fillers {}
foreach vt $vt_flavors {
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
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/haiphong_mpt.v
