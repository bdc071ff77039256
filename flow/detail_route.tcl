source [file dirname [info script]]/setup.tcl

read_db $build/global_route.odb
read_kit_liberty

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_options [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The nets that jumpers left open get diodes on the routed wires. Fill is taken out for them and put back, and the
# router then mends only what changed.
remove_fill_cells
if {[repair_antennas -iterations 1 -ratio_margin 10]} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route {*}$route_options
} else {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
check_placement
check_antennas

write_db $build/detail_route.odb
