# Congestion picture of global routing
source $::env(FLOW_DIR)/common.tcl
read_physical
read_def $::env(IMAGE_LAYOUT)

# Route as the global routing stage does
# The saved layout keeps no routing usage, so the placed design is routed again with the
# stage's layers and capacities, without its repairs.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -allow_congestion

# Save the congestion map over the layout
# Cells, supplies and signal wires are left out, so that the heat map shows through.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
