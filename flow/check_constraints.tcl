source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb
read_kit_liberty
read_constraints $::env(SDC)
check_constraints
