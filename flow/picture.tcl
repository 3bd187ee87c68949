# Picture of a stage's layout, from its DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and memories only: the power grid and the rails would cover them
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(PICTURE_PNG)
