# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Draw the cells, SRAMs and signal wires without the supply grid, which
# would cover them
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
