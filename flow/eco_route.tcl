source [file dirname [info script]]/setup.tcl

read_db $build/eco_shift_hold.odb
read_kit_liberty

# WIRES
# Every signal and clock wire is taken out and the design is routed afresh with the settings of the first route.
# Started from the routed wires, the detailed router misread its own wire ends at macro and pad pins as diagonal
# steps (DRT-1010) and began from 200,000 violations, so it is not used incrementally here.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

# GLOBAL ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
file mkdir $build/reports
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion_eco.rpt
repair_antennas -iterations 1 -ratio_margin 10 -jumper_only
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# DETAILED ROUTING
set route_options [list -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Diodes on the nets that still break the rule, up to three rounds (run route-6 left one net after two), each with
# the router mending what changed.
for {set round 1} {$round <= 3} {incr round} {
  remove_fill_cells
  set repaired [repair_antennas -iterations 1 -ratio_margin 10]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  if {!$repaired} break
  detailed_route {*}$route_options
}
check_placement
check_antennas

write_db $build/eco_route.odb
