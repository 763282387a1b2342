# Design setup

source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(FLOW_BUILD)
set_thread_count $thread_count

# Read the technology and the cells
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $sram_lef

# Read the slow and fast libraries, with the SRAM's only view in both
define_corners {*}$corner_names
set corner_libs {}
foreach {corner tag} $corner_tags {
  foreach vt $vt_flavors {
    dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  dict lappend corner_libs $corner $sram_lib
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Load the netlist or the previous stage's database
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design haiphong_mpt
}

# Read the constraints, with propagated clocks once the tree stands. Free
# scan_en, which the functional constraints hold at 0, so that the shift
# paths into the scan inputs get hold repair too. It arrives with the
# registers' mean clock, since sign-off holds it constant and a budget
# like scan_in's only bought hold buffers and crossing misses on its tree.
# test_mode stays held: freed, its reset bypass became the worst path.
#
# A configuration that sets timing_modes (mode and SDC pairs, the main mode
# first) is timed and repaired in all of them at once, with one scene for
# each mode and corner; scan_en is freed in the main mode only.
proc read_mode_constraints {sdc free_scan_enable} {
  tee -variable ::sdc_messages [list read_sdc $sdc]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$free_scan_enable} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay 0 {*}[at_mean_arrival clk] $scan_enable
  }
}
proc read_constraints {} {
  if {![llength $::timing_modes]} {
    read_mode_constraints $::env(SDC) 1
    return
  }
  set main 1
  set messages {}
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    read_mode_constraints $sdc $main
    append messages $::sdc_messages
    if {!$main && ![dict exists $::mode_scenes $mode]} {
      foreach corner $::corner_names {
        define_scene ${corner}_$mode -mode $mode -liberty [dict get $::corner_libs $corner]
        dict lappend ::mode_scenes $mode ${corner}_$mode
      }
    }
    set main 0
  }
  set_mode [lindex $::timing_modes 0]
  set ::sdc_messages $messages
}
set mode_scenes {}

# Repair slew, load and fanout. A port that every mode holds constant has no
# slew in the timer, so its case analysis is lifted for the repair and then
# read again with the rest of the constraints.
proc repair_electrical {} {
  if {![llength $::electrical_free_ports]} {
    repair_design
    return
  }
  set modes [expr {[llength $::timing_modes] ? [dict keys $::timing_modes] : {{}}}]
  foreach mode $modes {
    if {$mode ne {}} {
      set_mode $mode
    }
    unset_case_analysis [get_ports $::electrical_free_ports]
  }
  repair_design
  read_constraints
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_constraints

# Set the wire models
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_INPUT_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  foreach layer $horizontal_layers {
    set_global_routing_layer_adjustment $layer $horizontal_adjustment
  }
}

# Keep weak and special cells out of repair, but free the delay cells for hold
set_dont_use $dont_use_cells
unset_dont_use $delay_cells

# Stop where a stage lost, resized or reconnected a spare cell. The spare
# stage records each spare's name and cell in the database, and every later
# stage must keep them with every input on a tie cell's net and every output
# open. A layout without spares has no record and passes.
proc check_spares {} {
  set block [ord::get_db_block]
  set record [odb::dbStringProperty_find $block spare_census]
  if {$record eq "NULL"} {
    return
  }
  set faults {}
  set kept 0
  foreach {name master} [$record getValue] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is now [[$inst getMaster] getName], not $master"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend faults "$pin is open"
        } else {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend faults "$pin is not on a tie cell's net"
          }
        }
      } elseif {$net ne "NULL" && ![string match TIE* $master]
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend faults "$pin drives [$net getName]"
      }
    }
    incr kept
  }
  if {[llength $faults]} {
    error "Spare cells changed: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  }
  puts "Spare cells: all $kept kept, inputs tied and outputs open"
}

# Write the stage's database
proc save_stage {} {
  check_spares
  write_db $::env(FLOW_OUTPUT_DB)
  puts "Saved $::env(FLOW_OUTPUT_DB)"
}

# Report the stage's timing, size and worst paths
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells, %.1f um2, utilization %.1f%%" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $cells $cell_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $line
  file mkdir $::build_dir/reports
  set summary [open $::build_dir/reports/$stage.txt w]
  puts $summary $line
  close $summary
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::build_dir/reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::build_dir/reports/$stage.hold.rpt
}

# Find each scan flop's clock by walking from the clock ports through
# buffers, inverters and clock gates
proc clock_domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } elseif {![$inst isBlock] && ![regexp {^(DFF|DHL|DLL)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Extract the routed wires and time with them in both corners
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::build_dir/[file rootname [file tail $::env(FLOW_OUTPUT_DB)]].spef
  write_spef $spef
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
  dict for {mode scenes} $::mode_scenes {
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  }
}
