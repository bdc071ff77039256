source [file dirname [info script]]/setup.tcl

read_db $::env(REPAIR_INPUT)
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_flow_dont_use
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner first, then hold at both corners. The test modes' sessions repair hold alone, since their
# 40 ns period leaves setup far from binding. Capture also repairs design rules, because scan_en is held constant in
# the other modes and its buffer tree is timed there alone (309 fF on a 300 fF buf_1 at the slow corner on
# release 1.0's layout, runs/capture.rst).
set hold_margin 0.05
if {$::env(REPAIR_SETUP) || $::env(REPAIR_DESIGN)} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement -max_displacement {1500 200}
check_placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $::env(REPAIR_OUTPUT)
