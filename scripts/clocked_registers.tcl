# Registers without a clock, mode by mode
#
# Times the final layout with each mode's constraints and lists every
# register clock pin that no clock reaches. It fails unless each of them
# belongs to a spare flop, recognised by its connections: every input on a
# tie cell's net and every output unloaded. A spare that a fix puts into use
# has a driven input or a load, so it must then be clocked like any other
# register.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_def $::env(CLOCKED_DEF)
if {[info exists ::env(CLOCKED_EDIT)] && $::env(CLOCKED_EDIT) ne ""} {
  puts "Applying $::env(CLOCKED_EDIT)"
  source $::env(CLOCKED_EDIT)
}
set block [ord::get_db_block]

# A spare: every signal input on a net that a tie cell drives, and every
# signal output on no net or on a net with no other pin
proc is_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        return 0
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# Read the one mode's constraints; each mode runs in a session of its own
set mode $::env(CLOCKED_MODE)
set sdc $::env(CLOCKED_CONSTRAINTS)/$mode.sdc
if {![file exists $sdc]} {
  puts "FAIL clocked_registers: no constraints $sdc"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sort the register clock pins into those that some clock reaches, spare
# flops and the rest
set clocked [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set registers 0
set spares 0
set functional {}
foreach pin [all_registers -clock_pins] {
  incr registers
  set name [get_full_name $pin]
  if {[dict exists $clocked $name]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [is_spare $inst]} {
    incr spares
  } else {
    lappend functional $name
  }
}
puts [format "mode %-5s %6d register clock pins, %6d clocked, %3d spare flops without a clock, %3d others without a clock" \
  $mode $registers [dict size $clocked] $spares [llength $functional]]
if {$registers == 0 || [dict size $clocked] == 0} {
  puts "FAIL clocked_registers: mode $mode finds no clocked register"
  exit 1
}
if {[llength $functional]} {
  puts "FAIL clocked_registers: mode $mode has [llength $functional] registers without a clock that are not spares: [join [lrange $functional 0 9] {, }]"
  exit 1
}
puts "PASS clocked_registers: mode $mode: each register without a clock is a spare flop"
