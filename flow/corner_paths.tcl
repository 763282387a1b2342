# Worst paths of one corner and mode

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
set_thread_count $thread_count

# Read the technology, the cells and the libraries of this corner alone, as
# sign-off times one corner a session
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
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Write the worst setup and hold paths, one an endpoint
file mkdir $out
foreach side {max min} {
  puts "Writing the worst $side paths of $corner $mode"
  report_checks -path_delay $side -group_path_count 300 -endpoint_path_count 1 -format json \
    > $out/[string tolower $corner]_${mode}_$side.json
}
