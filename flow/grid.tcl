# Power grid

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Connect the supply pins of every cell and SRAM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps up to M7 for the cells and the SRAMs. The M5 straps stand
# 2.7 um apart, half the usual pitch, because the worst drop was a cluster
# of busy cells feeding the rails sideways to the next strap.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0

# Run a VDD and a VSS strap side by side under every bump column on M9
# and every bump row on M8, so that each bump lands on its own rail, and
# more pairs between them: the pairs under the bumps alone left most of
# the drop in M8 and M9, which carry no signals. Neither layer takes a
# strap over 2 um, so M9 gets five pairs a bump pitch. The offsets place
# the first strap's centre from the core's corner, and the bumps count
# from the die's.
set m9_offset [expr {$bump_offset - $core_x - ($m9_width + $m9_spacing) / 2}]
set m8_offset [expr {$bump_offset - $core_y - ($m8_width + $m8_spacing) / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

# Join the layers. Vias between M6 and M7 and between M8 and M9 take the
# wider cut pitches, because the default arrays break the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the SRAMs, the hottest band, from dense M5 straps over their M4
# supply pins and M6 straps up to the core's M7
define_pdn_grid -name sram -macro -cells $sram_master -halo {0.5 1.08 0.5 0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width $sram_m6_width -pitch $sram_m6_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
