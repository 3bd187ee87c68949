# Picture of a stage's layout, from its DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and memories: the power grid, the rails and the routes would cover
# them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$hidden \
  $::env(PICTURE_PNG)
