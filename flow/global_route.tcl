source [file dirname [info script]]/setup.tcl

read_db $build/decap.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
source [file dirname [info script]]/rc.tcl
set_flow_rc
set_flow_dont_use

# GLOBAL ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_route_layer_adjustments
file mkdir $build/reports
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ANTENNAS
# Jumpers only: with diodes, the reroute of their 312 nets had not ended after 20 minutes on one thread. The nets
# that jumpers leave open are repaired after detailed routing.
repair_antennas -iterations 1 -ratio_margin 10 -jumper_only
check_antennas

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

write_db $build/global_route.odb
write_guides $build/route.guide
