# Spare cells
#
# Put clusters of unused gates and flops over the standard-cell area after
# global placement, so that a later fix can be made in metal and vias alone
# (specification, section "Spare cells"). Every spare input is tied to its
# cluster's tie cells and every output is left open; each flop's clock is
# tied low, so it draws no clock power and stays out of the clock tree and
# the scan chains. The settings are in the configuration's flow settings.

source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavor]
  if {$master eq "NULL"} {
    error "Spare cell ${cell}_ASAP7_75t_$::spare_flavor is not in the kit's views"
  }
  return $master
}

# Stop where a layout already holds cells of the spare prefix
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    error "The database already holds spare cell [$inst getName]"
  }
}

# Find the channels between the SRAM pairs from the SRAMs themselves: each
# gap of at least the channel width between two SRAMs of the row
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $srams]
set channels {}
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  if {$gap >= $channel_min} {
    lappend channels [list [expr {[[$west getBBox] xMax] / double($dbu)}] [expr {[[$east getBBox] xMin] / double($dbu)}] \
      [expr {[[$west getBBox] yMin] / double($dbu)}] [expr {[[$west getBBox] yMax] / double($dbu)}]]
  }
}
puts "Spare cells: [llength $channels] channels between the SRAMs"

# List the clusters: name, centre and kind
set clusters {}
set index 0
foreach {y columns} $spare_band_rows {
  foreach x $columns {
    incr index
    lappend clusters [list [format b%02d $index] $x $y band]
  }
}
set index 0
foreach channel $channels {
  lassign $channel west east bottom top
  foreach fraction $spare_channel_fractions {
    incr index
    lappend clusters [list [format h%02d $index] [expr {($west + $east) / 2}] \
      [expr {$bottom + $fraction * ($top - $bottom)}] channel]
  }
}

# Find the row nearest a height, for its orientation and its grid
proc nearest_row {y} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set distance [expr {abs($row_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Insert each cluster: the tie cells, then the gates and flops in rows of
# about 4 um around the centre. Detailed placement legalizes them with the
# rest of the cells in the next stage, before the clock tree and the fill.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set census {}
set counts [dict create]
foreach cluster $clusters {
  lassign $cluster name cx cy kind
  set cells [list $spare_tie_high tiehi $spare_tie_low tielo]
  set number 0
  set mix $spare_gates
  if {$kind eq "band"} {
    set mix [concat $mix $spare_flops]
  } else {
    set mix [concat $mix $spare_channel_gates]
  }
  foreach {cell count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $cell [format %02d_%s [incr number] $cell]
    }
  }

  # Tie cells and their nets
  set high [odb::dbNet_create $block ${spare_prefix}${name}_high]
  set low [odb::dbNet_create $block ${spare_prefix}${name}_low]

  set x0 [expr {round(($cx - 2.0) * $dbu / $site_width) * $site_width}]
  set x $x0
  set row [nearest_row [expr {round(($cy - 2 * $row_height / double($dbu)) * $dbu)}]]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set k 0
  foreach {cell suffix} $cells {
    set master [master_of $cell]
    set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    if {$x - $x0 > 4.0 * $dbu} {
      set x $x0
      set y [expr {$y + $row_height}]
      set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
    }

    # Tie every input, the flops' clock pins included (their use is CLOCK,
    # not SIGNAL): flops and every other gate low, the rest high; the tie
    # cells drive their nets
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$suffix eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $high
      } elseif {$suffix eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {[string match SDF* $cell] || $k % 2 == 0} {
          $iterm connect $low
        } else {
          $iterm connect $high
        }
      }
    }
    lappend census [$inst getName] [$master getName]
    dict incr counts [$master getName]
    incr k
  }
}
global_connect

# Keep the spares through repair: the gates and every tie net are
# dont_touch. The flops are not, since a dont_touch flop stops the clock
# tree builder; they sit on no timing path, so no repair sees them, and
# save_stage stops any later stage that loses, resizes or connects a spare.
set gates {}
set nets {}
foreach {inst master} $census {
  if {![string match SDF* $master]} {
    lappend gates $inst
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    lappend nets [$net getName]
  }
}
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $nets]
odb::dbStringProperty_create $block spare_census $census

puts [format "Spare cells: %d clusters, %d cells (%d gates kept dont_touch, %d tie nets)" \
  [llength $clusters] [expr {[llength $census] / 2}] [llength $gates] [llength $nets]]
dict for {master count} $counts {
  puts [format "  %-24s %4d" $master $count]
}
set report [open $build_dir/reports/spare_clusters.txt w]
foreach cluster $clusters {
  puts $report $cluster
}
close $report

check_spares
estimate_parasitics -placement
report_stage spares
save_stage
