# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Draw the SRAMs and the signal wires from M5 up, without the supply grid
# and the local wiring, which would cover them
set hidden {}
foreach name {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4} {
  lappend hidden -display_option [list $name false]
}
save_image -width 600 {*}$hidden $::env(PICTURE_PNG)
