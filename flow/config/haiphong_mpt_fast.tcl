# Release 3.x outline and settings, 1.2 GHz grade

# Release 1.1's outline, so that the grade drops into its slot
set die_width 304.56
set die_height 153.36

# Time and repair every mode together, since BIST runs at core speed and
# shift mode needs its own hold repair at FF
set timing_modes {
  func constraints/fast/func.sdc
  bist constraints/fast/bist.sdc
  shift constraints/fast/shift.sdc
}

# Keep SLVT out of repair until a report shows a path that LVT can't close
lappend dont_use_cells *_ASAP7_75t_SL

# Run on eight threads
set thread_count 8

# Lift test_mode's case analysis for electrical repair. Held in every mode,
# its net had no slew in the timer, and its port buffer was left driving
# 160 um of wire with a 0.9 ns edge at SS (layout f1).
set electrical_free_ports {test_mode}

# Repair with some margin: on layout f1 sign-off read the ports' hold at FF
# 12.6 ps below the router's figure
set setup_margin 10
set hold_margin 25

# Free only the RVT and LVT delay cells for hold repair. setup.tcl frees
# every flavor, and layout f2 took 200 SLVT ones (HB1xp67), which no timing
# report asked for.
set delay_cells {}
foreach size {1 2 3 4} {
  foreach vt {R L} {
    lappend delay_cells HB${size}xp67_ASAP7_75t_$vt
  }
}

# Repair setup right after placement too, in every mode. Without it layout
# f3 left placement at -75.8 ps on the SRAM write-data pins and two scan
# outputs, for the tree stage to take.
set place_setup_repair 1
