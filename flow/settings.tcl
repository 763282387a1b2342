# Layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set site_name asap7sc7p5t
set sram_master fakeram_256x128
set sram_lef $lef_dir/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set thread_count 6

# Corners
set corner_names {ss ff}
set corner_tags {ss SS ff FF}

# Cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DC*_ASAP7*}
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_only_layers {M8 M9}
set routing_adjustment 0.25

# Keep a smaller reserve on the horizontal layers. The fixed south pin
# order sends the ports' buses sideways through the south band, and only
# horizontal edges overflowed the usual 25%, while every detailed route
# of them ended with no violation.
set horizontal_layers {M2 M4 M6}
set horizontal_adjustment 0.15

# Floorplan
set utilization 0.53
set aspect_ratio 2.0
set core_margin 2.16
set row_block 2.16
set channel_min 15.0
set macro_halo_x 0.5
set macro_halo_y 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_order {0 2 1 3}
set macro_parts {h0 h1 p}

# Pins
set south_layer M5
set side_layer M4
set side_pin_band {6.0 58.0}

# Scan
set clk_chains 15
set reg_chain 15
set sync_first_stage {first_q}

# Power grid
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set sram_m5_width 0.408
set sram_m5_pitch 2.16
set sram_m6_width 0.544
set sram_m6_pitch 4.32
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.25
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.25

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set place_setup_repair 0

# Place at a lower target density than usual: at 0.62 the in-flight table
# and the level-two logic packed the middle of the south band, whose
# horizontal routes then overflowed the global router's reserve.
set place_density 0.50

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 45
set sram_clock_buffer BUFx24_ASAP7_75t_L
set sram_clock_repeater BUFx12_ASAP7_75t_L
# Join the SRAM clock two levels above the leaf nearest each channel's
# mouth. With the chains stitched by clock gate, three levels reached the
# net below the root and the SRAMs came about 55 ps before the registers
# at SS (96 ps of skew against the 80 ps limit).
set sram_clock_tap_level 2

# Timing repair
set setup_margin 0
set hold_margin 15
set timing_modes {}

# Ports held constant in every mode, whose nets repair_design sees only
# with the case analysis lifted
set electrical_free_ports {}

# Repair BIST mode's setup misses on the routed design with a margin, since
# the router's extraction read 14 ps below sign-off's in the functional mode
set bist_setup_margin 20

# BIST mode's constraints for that repair; a configuration with a constraint
# folder of its own names its copy
set bist_sdc constraints/bist.sdc

# Repair BIST mode where its worst setup slack is below this, in ps
set bist_repair_below 0

# Repair BIST mode's hold on the routed design too, to this margin in ps
set bist_hold_repair 0
set bist_hold_margin 0

# Configuration
# Each configuration fixes its own outline (flow/config), from 53% starting
# utilization at 2:1; a netlist change moves the utilization, not the outline.
# It is read last, so that it may change any setting above.
if {![info exists ::env(FLOW_CONFIG)]} {
  error "FLOW_CONFIG names no configuration; make sets it from CONFIG"
}
source [file join [file dirname [info script]] config $::env(FLOW_CONFIG).tcl]
if {[info exists ::env(FLOW_SETTINGS_EDIT)]} {
  source $::env(FLOW_SETTINGS_EDIT)
}
