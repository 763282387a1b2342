# Worst paths of every scene

set ::clock_tree_built [expr {[info exists ::env(CLASSES_TREE)] && $::env(CLASSES_TREE)}]
source [file join [file dirname [info script]] setup.tcl]

# Estimate the wires from the placement, or read a stage's extraction, or
# sign-off's, one file a corner
if {[info exists ::env(CLASSES_SPEF_DIR)]} {
  foreach {corner tag} $corner_tags {
    read_spef -corner $corner $::env(CLASSES_SPEF_DIR)/$tag.spef
    dict for {mode scenes} $mode_scenes {
      read_spef -corner ${corner}_$mode $::env(CLASSES_SPEF_DIR)/$tag.spef
    }
  }
} elseif {[info exists ::env(CLASSES_SPEF)]} {
  foreach corner $corner_names {
    read_spef -corner $corner $::env(CLASSES_SPEF)
  }
  dict for {mode scenes} $mode_scenes {
    foreach scene $scenes {
      read_spef -corner $scene $::env(CLASSES_SPEF)
    }
  }
} else {
  estimate_parasitics -placement
}

# Write the worst setup paths at SS and hold paths at FF of each mode, one
# path an endpoint
set out $::env(CLASSES_OUT)
file mkdir $out
set scenes [concat $corner_names [join [dict values $mode_scenes]]]
foreach scene $scenes {
  set side [expr {[string match ss* $scene] ? "max" : "min"}]
  puts "Writing the worst $side paths of $scene"
  report_checks -path_delay $side -scenes $scene -group_path_count 300 -endpoint_path_count 1 \
    -format json > $out/$scene.json
}
