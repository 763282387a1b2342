# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Draw the cells, the SRAMs and the wires, without the fill
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1200 $::env(PICTURE_PNG)
