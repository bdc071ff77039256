source [file dirname [info script]]/setup.tcl

read_db $build/global_route.odb
read_kit_liberty

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_options [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# What each net joins and where each cell stands after the route. The ECO stage routes again every net that changed
# since, those that the antenna diodes below join among them, and keeps every other wire.
write_route_snapshot $build/route_snapshot.tcl

# ANTENNAS
# The nets that jumpers left open get diodes beside the routed wires. Their wires are mended by the ECO stage's
# route with the nets that its repair changes, since a detailed route of its own here costs the router's first
# passes over the whole die again.
remove_fill_cells
repair_antennas -iterations 1 -ratio_margin 10
claim_bank_pin_cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

write_db $build/detail_route.odb
