# Functional change on the routed design

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

source [file join [file dirname [info script]] eco_common.tcl]

# Time the start with its own wires
extract_routed
report_stage eco_function_before
report_corners eco_function_before

# Hold every start cell in place
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Apply the netlist patch, recording the nets whose pins change
global_route -start_incremental
set touched [dict create]
foreach line [split [read [open $::env(ECO_PATCH)]] "\n"] {
  if {[regexp {^(connect_pin|disconnect_pin) \{([^\}]+)\}} $line -> command net_name]} {
    dict set touched $net_name 1
  }
}
source $::env(ECO_PATCH)
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend new_insts $inst
  }
}
puts "eco_function: [llength $new_insts] cells added, [dict size $touched] nets touched"

# Put each new cell at the mean of the placed cells it connects to, three
# times over, so that cells chained to other new cells follow them
proc connected_center {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      set box [$neighbour getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller] && ![string match DECAP* [[$inst getMaster] getName]]} {
    dict set placed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    set center [connected_center $inst $placed]
    if {$center ne {}} {
      $inst setLocation [lindex $center 0] [lindex $center 1]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco_function: no placed neighbour for [$inst getName]"
  }
}

# Place the new cells into fill near them
place_into_fill eco_function $new_insts $start_status

# Give the start cells their status back
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# Route the nets whose pins changed, with every other net's wiring kept
set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_function: wires of $destroyed nets taken up"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_function_drc.rpt -verbose 1

extract_routed
report_clock_skew
report_stage eco_function
report_corners eco_function
save_stage
