# Congestion picture at global route

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build/groute/$design.def

# Route again with the stage's layers to fill the heat map
set_routing_layers -signal [lindex $signal_layers 1]-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 1]-[lindex $signal_layers end] 0.0
global_route -allow_congestion

# Draw the routing congestion over the macros and pins, without the wires
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 2000 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $build/groute/congestion.png
