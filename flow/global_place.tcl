# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stop on a constraint that matches nothing
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages line]} {
  error "Constraint matches nothing: $line"
}

# Stop on an SRAM outside the core, off the track grid, turned or overlapping
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "Macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "Macro [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    error "Macro [$inst getName] puts its pins off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Hold the channels with hard blockages while the placer runs, since it
# spreads cells into soft ones; repair buffers may use them afterwards
set held {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend held [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Place for timing, stitch the chains by location, then place again from there
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] stitch.tcl]
global_placement -incremental -timing_driven -density $place_density
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}

# Stop on an endpoint without a constraint
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (is|are) ([0-9]+) unconstrained} $unconstrained]} {
  error "Unconstrained endpoints: $unconstrained"
}

# Stop on a supply pin left off its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

estimate_parasitics -placement
report_stage global_place
save_stage
