# Layout picture of a stage

source flow/settings.tcl
set stage $::env(IMAGE_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build/$stage/$design.def

# Draw cells and macros without the supply grid
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage/layout.png
