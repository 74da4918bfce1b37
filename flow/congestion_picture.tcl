read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source flow/settings.tcl

# The picture's session routes the placed DEF again with the stage's layers and adjustments, since
# a DEF keeps no global routes. It shows where the demand lies, not the stage's own figures.
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

save_image -width 700 -display_option {Layers/M1 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(PICTURE_PNG)
