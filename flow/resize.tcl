source [file dirname [info script]]/setup.tcl

read_db $build/scan.odb
read_kit_liberty
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_flow_dont_use

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design, so each load gets its own beside it.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  repair_tie_fanout -separation 2 $cell/$port
}
claim_bank_pin_cells

# DESIGN RULES
# The mode pins are constants under case analysis, and repair passes a constant net by. Released here, the scan enable
# (every flop) and the test mode (gates, muxes, reset bypass) get their buffer trees with the other long nets.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins {u_pad_scan_en/p2c u_pad_test_mode/p2c}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_design_area

write_db $build/resize.odb
