# Clock insertion delay of one corner

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(INSERTION_CORNER)
set_thread_count 1

# Read the technology, the cells and this corner's libraries alone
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

# Time the built tree under the functional constraints and the routed
# parasitics, with an ideal edge at the clock ports as in the timing views.
# The derates are removed, because the figure is the tree's own delay that
# the top must match, and an OCV margin belongs to both sides.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(INSERTION_SPEF)

# Sort each clock's sinks into registers and SRAM clock pins
proc sinks {clock kind} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    if {($kind eq "sram") == ($cell eq $::sram_master)} {
      lappend found $pin
    }
  }
  return $found
}

# Summarize the rising arrivals of a group of pins in ps
proc summary {pins} {
  set early {}
  set late {}
  set middle {}
  foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {$low eq "" || $high eq "" || abs($high) > 1e6} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2.0}]
  }
  set minimum [tcl::mathfunc::min {*}$early]
  set maximum [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  return [list [llength $pins] $minimum $mean $maximum]
}

# Write one row for each clock and group
set out [open $::env(INSERTION_OUT) w]
foreach {clock kind} {clk register clk sram reg_clk register} {
  set pins [sinks $clock $kind]
  if {![llength $pins]} {
    if {$kind eq "sram"} {
      error "no SRAM clock pin is a sink of $clock"
    }
    error "$clock reaches no register"
  }
  lassign [summary $pins] count minimum mean maximum
  set figures($clock,$kind) [list $minimum $maximum]
  set row [format "%-3s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $kind $count \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]
  puts $row
  puts $out $row
}

# State how far the SRAM clock pins widen the registers' spread
lassign $figures(clk,register) register_min register_max
lassign $figures(clk,sram) sram_min sram_max
set early [expr {max(0.0, $register_min - $sram_min)}]
set late [expr {max(0.0, $sram_max - $register_max)}]
set row [format "%-3s %-8s %-9s %6s %8.1f %8s %8.1f %8.1f  SRAMs add %.1f ps early and %.1f ps late" $corner clk all "" \
  [expr {min($register_min, $sram_min)}] "" [expr {max($register_max, $sram_max)}] \
  [expr {max($register_max, $sram_max) - min($register_min, $sram_min)}] $early $late]
puts $row
puts $out $row
close $out
