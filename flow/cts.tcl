# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAMs' clock pins off the tree builder, which would give them a
# tree of their own, clocked far from their registers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Build the register trees of clk from the east and reg_clk from the west
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Hang each channel's two SRAM clock pins on a strong buffer at the
# channel's north end, driven up the channel by a repeater at its mouth.
# The repeater joins the tree some levels above the registers nearest the
# mouth, so that the channel's wire and two buffers make the SRAMs about as
# late as their registers, and no upper net of the tree carries that wire.
set srams [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $srams]

# Find the clk tree's leaf buffers, the ones that drive registers, ahead of
# any clock gate, since the SRAMs must see every clock edge
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set drives_registers 1
    } elseif {[string match BUF* $master]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}

for {set pair 0} {$pair < 6} {incr pair} {
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  set top [[$west getBBox] yMax]
  set mouth [[$west getBBox] yMin]

  # Find the clock tree's leaf buffer nearest the channel's mouth
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $mouth)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set tap_net [[$best findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_tap_level} {incr level} {
    set driver [$tap_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tap_net [[[$driver getInst] findITerm A] getNet]
  }

  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_repeater] "sram_clock_repeater_$pair"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$pair"]
  set trunk_net [odb::dbNet_create $block "sram_clock_trunk_$pair"]
  set sram_net [odb::dbNet_create $block "sram_clock_$pair"]
  $trunk_net setSigType CLOCK
  $sram_net setSigType CLOCK
  [$repeater findITerm A] connect $tap_net
  [$repeater findITerm Y] connect $trunk_net
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $sram_net
  [$west findITerm clk] connect $sram_net
  [$east findITerm clk] connect $sram_net
  $repeater setLocation [expr {$x - [[$repeater getMaster] getWidth] / 2}] [expr {$mouth - 4 * 270}]
  $repeater setPlacementStatus PLACED
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$top - 2 * 270}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock buffer %d at %.2f um on net %s" $pair [expr {$x / double($dbu)}] [$tap_net getName]]
}
detailed_placement
global_connect

# Time the built tree with the constraints as they stand behind it
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_stage cts_tree

# Repair setup at the slow corner, then hold with some margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage
