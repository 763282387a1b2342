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

# Read the mode's constraints on the built tree, without port drivers. Read
# the parasitics first, so that the budgets' reference register is chosen on
# the extracted tree as in sign-off, and again after the loads are set.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the abstract and the constraints once, at the slow corner
if {$corner eq "SS"} {
  write_sdc $view_dir/haiphong_mpt_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/haiphong_mpt.lef
  }
}

# Write the timing model in the functional mode only
if {$mode ne "func"} {
  exit
}
set raw_model $view_dir/haiphong_mpt_$corner.raw.lib
write_timing_model -library_name haiphong_mpt_$corner -cell_name haiphong_mpt $raw_model

# Note each register's clock arrival without the port drivers
foreach clock {clk reg_clk} {
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set bare([get_full_name $pin]) [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# Add sign-off's port drivers, and find each clock's reference register, the
# one nearest the mean arrival, from which the port budgets count there
source constraints/drivers.tcl
set frame_file [open $view_dir/haiphong_mpt_$corner.frame w]
foreach clock {clk reg_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  set name [get_full_name $reference]
  lassign $bare($name) early late
  set driven_early [get_property $reference arrival_min_rise]
  set driven_late [get_property $reference arrival_max_rise]
  set middle [expr {($early + $late) / 2.0}]
  set margin [expr {$driven_late - $driven_early - ($late - $early) / 2.0}]
  set frame($clock) [list $middle $margin]
  puts $frame_file [format "%s %s early %.2f late %.2f driven early %.2f late %.2f middle %.2f margin %.2f" \
    $clock $name $early $late $driven_early $driven_late $middle $margin]
}
close $frame_file

# Move the model's clock edge to the reference register. The raw model gives
# the insertion delay as the earliest and the latest sink, and a top with
# ideal clocks counts its budgets from those, up to 48 ps kinder than the
# flat timing at the slow corner. Both insertion delays become the
# reference's midpoint without drivers. Each clocked arc then takes, on its
# pessimistic side, half the reference's derate spread, and all the spread
# that the clock port's driver adds, which the flat timing counts and an
# ideal clock at the top does not.
proc shift_values {line delta} {
  set result ""
  while {[regexp -indices {"([-0-9.e,]+)"} $line -> span]} {
    lassign $span first last
    set numbers [split [string range $line $first $last] ,]
    set shifted [lmap value $numbers {format %.2f [expr {$value + $delta}]}]
    append result [string range $line 0 [expr {$first - 1}]] [join $shifted ,]
    set line [string range $line [expr {$last + 1}] end]
  }
  return $result$line
}

set in [open $raw_model]
set out [open $view_dir/haiphong_mpt_$corner.lib w]
set pin ""
set related ""
set type ""
set early_group 0
set table ""
set tree_delta ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set early_group 0
    set tree_delta ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    set early_group 1
  } elseif {[regexp {^\s*(\w+)\((?:template_\d+|scalar)\)} $line -> table]} {
  } elseif {[regexp {^\s*\}} $line]} {
    set table ""
  } elseif {$table ne "" && [info exists frame($pin)] && $type in {min_clock_tree_path max_clock_tree_path}
            && $table in {cell_rise cell_fall}} {
    if {$tree_delta eq ""} {
      regexp {values\("([-0-9.]+)} $line -> first
      set tree_delta [expr {[lindex $frame($pin) 0] - $first}]
    }
    set line [shift_values $line $tree_delta]
  } elseif {$table ne "" && [info exists frame($related)]} {
    lassign $frame($related) middle margin
    set delta 0.0
    if {$type in {setup_rising recovery_rising} && $table in {rise_constraint fall_constraint}} {
      set delta $margin
    } elseif {$type in {hold_rising removal_rising} && $table in {rise_constraint fall_constraint}} {
      set delta $margin
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set delta [expr {$early_group ? -$margin : $margin}]
    }
    if {$delta != 0.0} {
      set line [shift_values $line $delta]
    }
  }
  puts $out $line
}
close $in
close $out
file delete $raw_model
