# Pictures of a placed DEF: the cells, and the routing congestion of a trial
# global route with the flow's layers and capacity cuts
#
# The drawing tool cannot read the flow's databases, so it reads the DEF and
# routes it again; its congestion map is its own route's, not the flow's.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURES_DEF)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.15
global_route -allow_congestion

set display {-display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false}}
save_image -width 1200 {*}$display $::env(PICTURES_STEM)_cells.png
gui::set_heatmap Routing ShowLegend 1
save_image -width 1200 {*}$display -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURES_STEM)_congestion.png
