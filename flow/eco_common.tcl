# Procedures of the ECO stages

# Report the five worst setup and hold paths at each corner
proc report_corners {stage} {
  set report [open $::build_dir/reports/$stage.corners.txt w]
  foreach corner $::corner_names {
    set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts $line
    puts $report $line
    report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 \
      > $::build_dir/reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 \
      > $::build_dir/reports/${stage}_${corner}_hold.rpt
  }
  close $report
}

# Is the cell fill or a decap, which may give way to a new cell
proc is_fill {inst} {
  return [string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]
}

# Free the fill and decaps near each new cell, place the new cells into the
# free sites with every other cell locked, put back every freed cell that no
# new cell overlaps, and fill the rest of the freed gaps
proc place_into_fill {stage new_insts start_status} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set build_dir $::build_dir
  set vt_flavors $::vt_flavors
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  # Free the fill and decaps in a window around each new cell
  set window_x [expr {round(3.0 * $dbu)}]
  set window_y [expr {round(0.3 * $dbu)}]
  set freed {}
  foreach inst $new_insts {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $window_x}]
    set x_high [expr {[$box xMax] + $window_x}]
    set y_low [expr {[$box yMin] - $window_y}]
    set y_high [expr {[$box yMax] + $window_y}]
    foreach fill [$block getInsts] {
      if {![is_fill $fill]} {
        continue
      }
      set fill_box [$fill getBBox]
      if {[$fill_box xMax] <= $x_low || [$fill_box xMin] >= $x_high || [$fill_box yMax] <= $y_low || [$fill_box yMin] >= $y_high} {
        continue
      }
      lappend freed [list [$fill getName] [[$fill getMaster] getName] [$fill getLocation] [$fill getOrient] \
        [dict get $start_status [$fill getName]]]
      odb::dbInst_destroy $fill
    }
  }
  puts "$stage: [llength $freed] fill and decap cells freed around the new cells"

  # Place the new cells, then put back the freed cells that they leave alone
  detailed_placement
  check_placement
  set restored 0
  set given_way {}
  foreach record $freed {
    lassign $record name master_name location orient status
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign $location x y
    set overlap 0
    foreach inst $new_insts {
      set box [$inst getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend given_way "$name $master_name"
      continue
    }
    set fill [odb::dbInst_create $block $master $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus $status
    incr restored
  }
  puts "$stage: [llength $given_way] fill and decap cells gave way, $restored put back"
  set given_way_report [open $build_dir/reports/${stage}_given_way.txt w]
  puts $given_way_report [join $given_way "\n"]
  close $given_way_report

  # Fill what the new cells left of the freed gaps
  set fillers {}
  foreach vt $vt_flavors {
    foreach size {10 6 4 2 1} {
      lappend fillers DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement
}
