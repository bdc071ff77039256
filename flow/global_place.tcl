source [file dirname [info script]]/setup.tcl

read_db $build/pdn.odb
read_kit_liberty
read_constraints $::env(SDC)
check_constraints
source $platform/setRC.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# GLOBAL PLACEMENT
set place_options [list -density $place_density -routability_driven]
if {$timing_driven} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options

write_db $build/global_place.odb
