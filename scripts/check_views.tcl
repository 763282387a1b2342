# Port timing and netlist link of the hand-off views

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set session $::env(VIEWS_SESSION)
if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}

# Read the corner's cell and SRAM libraries
proc read_cell_libraries {} {
  global lib_dir vt_flavors corner sram_lib
  foreach vt $vt_flavors {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  read_liberty $sram_lib
}

# Read the technology, the cells' and the SRAM's abstracts
proc read_abstracts {} {
  global tech_lef lef_dir vt_flavors sram_lef
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $sram_lef
}

# Write the setup and hold slack of every budgeted port
proc write_port_slacks {path} {
  set out [open $path w]
  foreach port [get_ports {lk* up* reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $out "$name $setup $hold"
  }
  close $out
  puts "PORTS written to $path"
}

switch $session {
  flat {
    # Time the routed layout as sign-off does, with the port drivers, and
    # choose the budgets' reference register on the extracted tree
    read_abstracts
    read_cell_libraries
    read_db $::env(VIEWS_DB)
    set ::clock_tree_built 1
    read_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_SPEF)
    write_port_slacks $::env(VIEWS_OUT)
  }
  model {
    # Time the block's Liberty in a wrapper with the project's clocks,
    # margins, derates, drivers and loads. Clocks stay ideal, as at a top
    # whose tree is balanced to the view's insertion delay, so each budget is
    # counted from the top's clock edge.
    read_liberty $::env(VIEWS_LIBERTY)
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    read_verilog $::env(VIEWS_WRAPPER)
    link_design haiphong_mpt_top
    set core_period $::env(VIEWS_CORE_PERIOD)
    set register_period $::env(VIEWS_REGISTER_PERIOD)
    source $::env(VIEWS_CLOCKS)
    set_clock_groups -asynchronous -group clk -group reg_clk
    source constraints/drivers.tcl
    set_load 5 [all_inputs]
    set_load 5 [all_outputs]
    set_load 10 [get_ports reg_*]

    set requests [get_ports {lk?_valid lk?_addr* up?_valid up?_addr* up?_data*}]
    set_input_delay -clock clk -max $::env(VIEWS_REQUEST_INPUT) $requests
    set_input_delay -clock clk -min 0 $requests
    set responses [get_ports {lk?_ready lk?_rsp_* up?_ready}]
    set_output_delay -clock clk -max $::env(VIEWS_RESPONSE_OUTPUT) $responses
    set_output_delay -clock clk -min 0 $responses

    set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set_input_delay -clock reg_clk -max $::env(VIEWS_REGISTER_INPUT) $register_inputs
    set_input_delay -clock reg_clk -min 0 $register_inputs
    set register_outputs [get_ports {reg_ack reg_rdata*}]
    set_output_delay -clock reg_clk -max $::env(VIEWS_REGISTER_OUTPUT) $register_outputs
    set_output_delay -clock reg_clk -min 0 $register_outputs
    write_port_slacks $::env(VIEWS_OUT)
  }
  netlist {
    # Link the hand-off netlist with the kit's cells and the SRAM alone
    read_abstracts
    read_cell_libraries
    read_verilog $::env(VIEWS_NETLIST)
    link_design haiphong_mpt
    set missing 0
    set count 0
    foreach inst [get_cells *] {
      incr count
      if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
        puts "NO CELL [get_full_name $inst] [get_property $inst ref_name]"
        incr missing
      }
    }
    puts "LINKED $count instances, $missing without a library cell"
  }
}
