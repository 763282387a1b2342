# Clock arrival at the core clock's sinks

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set corner $::env(SKEW_CORNER)

# Read the technology, the cells and the SRAM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef

# Read the corner's libraries of every threshold
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Load the layout
read_def $::env(SKEW_DEF)
if {[info exists ::env(SKEW_EDIT)] && $::env(SKEW_EDIT) ne ""} {
  puts "Applying $::env(SKEW_EDIT)"
  source $::env(SKEW_EDIT)
}

# Read the functional constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Take the extracted parasitics, or else the flow's placement estimate
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  puts "PARASITICS extracted $::env(SKEW_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimate placement"
}

# List every clock pin of a register or SRAM in the clk domain. Clock gates
# are left out, since they pass the clock and hold no data.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  lappend sinks $pin
}
set missing 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "fakeram_256x128"} {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    if {[lsearch -exact [lmap sink $sinks {get_full_name $sink}] [get_full_name $pin]] < 0} {
      puts "SRAM clock pin [get_full_name $pin] is not a clk sink"
      incr missing
    }
  }
}

# Write each sink's latest rising arrival
set out [open $::env(SKEW_OUT) w]
foreach pin $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $out "[get_full_name $pin] $cell [get_property $pin arrival_max_rise]"
}
close $out
puts "SINKS [llength $sinks] written to $::env(SKEW_OUT), SRAM pins off the tree $missing"
