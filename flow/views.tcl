# Hand-off views of one corner and mode

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set_thread_count $thread_count

# Read the technology, the cells and the libraries of this corner alone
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

# Read the mode's constraints on the built tree, without port drivers
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the timing model in the functional mode only
if {$mode eq "func"} {
  write_timing_model -library_name haiphong_mpt_$corner -cell_name haiphong_mpt $view_dir/haiphong_mpt_$corner.lib
}

# Write the abstract and the constraints once, at the slow corner
if {$corner eq "SS"} {
  write_sdc $view_dir/haiphong_mpt_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/haiphong_mpt.lef
  }
}
