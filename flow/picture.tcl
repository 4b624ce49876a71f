# Picture of a stage's layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_PLATFORM)/lef/bondpad_70x70.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible $::env(PICTURE_WIRES)
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_WIRES)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
