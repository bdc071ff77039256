source [file dirname [info script]]/setup.tcl

read_db $build/decap.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
source [file dirname [info script]]/rc.tcl
set_flow_rc
set_flow_dont_use

# GLOBAL ROUTING
# Metal2 carries the pin access, so its capacity is cut the most. Metal3 and Metal5 carry each bank's nets out of its
# channel, and the west pads' nets share the middle channels, so they keep most of theirs. The detailed router takes
# no guide with overflow, and with 0.3 and 0.15 here 19 gcells stayed over at both ends of the fourth channel and
# beside it between the pads and the core.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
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
