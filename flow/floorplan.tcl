# Floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells and the SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Take the outline fixed at RTL freeze, and report the utilization that
# the netlist gives in it
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "Cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the SRAMs by master and hierarchical name, west to east
set srams {}
foreach memory $macro_order {
  foreach part $macro_parts {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master
          && [regexp "^u_l1_${memory}\[./\]u_sram_${part}\[./\]u_ram\$" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "Expected one SRAM for memory $memory part $part, found [llength $found]"
    }
    lappend srams [lindex $found 0]
  }
}

# Place the SRAM row flush with the core top, mirrored in pairs so that
# each pair's pins face one channel, and the pairs back to back
set channel [expr {($core_width - 12 * $sram_width) / 6}]
set sram_y [expr {$core_margin + $core_height - $sram_height}]
set x $core_margin
set index 0
foreach inst $srams {
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM %-28s %s at %.3f %.3f" [$inst getName] $orient $x $sram_y]
  set x [expr {$x + $sram_width + ($index % 2 == 0 ? $channel : 0)}]
  incr index
}

# Keep the channels for the SRAM pins' wires and buffers
for {set pair 0} {$pair < 6} {incr pair} {
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  set blockage [odb::dbBlockage_create $block \
    [[$west getBBox] xMax] [[$west getBBox] yMin] \
    [[$east getBBox] xMin] [expr {round(($core_margin + $core_height) * $dbu)}]]
  $blockage setSoft
}

# Cut the rows around the SRAMs and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Place the pins of an edge in the given order, evenly from one end to the other
proc place_edge_pins {names layer edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Place the pipelines' pins on the south edge in their fixed order
set south {}
foreach port {lk0 lk1 lk2 up0 up1} {
  lappend south ${port}_valid ${port}_ready
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend south "${port}_addr\[$bit\]"
  }
  if {[string match lk* $port]} {
    lappend south ${port}_rsp_valid
    set data ${port}_rsp_data
  } else {
    set data ${port}_data
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend south "$data\[$bit\]"
  }
}
place_edge_pins $south $south_layer south $core_margin [expr {$core_margin + $core_width}]

# Place the register port on the west edge
set west {reg_clk reg_rst_n reg_req reg_write reg_ack}
foreach {bus width} {reg_addr 16 reg_wdata 32 reg_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west "$bus\[$bit\]"
  }
}
place_edge_pins $west $side_layer west {*}$side_pin_band

# Place the clock, reset and test pins on the east edge, the clock in the middle
set east {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend east "scan_in\[$bit\]"
}
lappend east scan_en test_mode clk rst_n
for {set bit 0} {$bit < 16} {incr bit} {
  lappend east "scan_out\[$bit\]"
}
place_edge_pins $east $side_layer east {*}$side_pin_band

save_stage
