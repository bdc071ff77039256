source [file dirname [info script]]/setup.tcl

read_db $build/global_route.odb
read_kit_liberty

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_options [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
check_antennas

# What each net joins and where each cell stands after the route. The ECO stage routes again every net that changed
# since, those that its antenna diodes join among them, and keeps every other wire.
write_route_snapshot $build/route_snapshot.tcl

write_db $build/detail_route.odb
