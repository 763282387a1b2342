# Congestion at global route

# Hold the run to four threads. The settings give the flow's six, and
# setup.tcl applies them before it reads anything.
trace add variable ::thread_count write {apply {{name index op} {set ::thread_count 4}}}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Route as the global route stage first does, keeping the guides
global_route -guide_file $::env(CONGESTION_GUIDES) -verbose

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layout [open $::env(CONGESTION_LAYOUT) w]

# Write the units and the die
set die [$block getDieArea]
puts $layout "units [$block getDbUnitsPerMicron]"
puts $layout "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each routing layer's direction, pitch, reserve and tracks, with the
# adjustments that setup.tcl applied: the signal layers' share, then the
# horizontal layers' own
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  set signal [expr {$level >= $bottom_level && $level <= $top_level}]
  set adjustment 0
  if {$signal} {
    set adjustment $routing_adjustment
    if {$name in $horizontal_layers} {
      set adjustment $horizontal_adjustment
    }
  }
  set direction [string tolower [$layer getDirection]]
  puts $layout "layer $name $direction pitch [$layer getPitch] width [$layer getWidth] signal $signal adjustment $adjustment"
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  if {$direction eq "horizontal"} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      puts $layout "tracks $name [$grid getGridPatternY $i]"
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      puts $layout "tracks $name [$grid getGridPatternX $i]"
    }
  }
}

# Write the SRAMs and their obstructions
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $layout "sram [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set rect [$obstruction getBox]
    $transform apply $rect
    puts $layout "blockage [[$obstruction getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
}

# Write the power rails and straps on the signal layers. Leave out the via
# stacks' pads, some 35,000 patches on M3, each 34 nm of a 570 nm gcell.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ni {STRIPE FOLLOWPIN RING}} {
        continue
      }
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$level < $bottom_level || $level > $top_level} {
        continue
      }
      puts $layout "blockage [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
    }
  }
}
close $layout
puts "Wrote $::env(CONGESTION_GUIDES) and $::env(CONGESTION_LAYOUT)"
