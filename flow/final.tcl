source [file dirname [info script]]/setup.tcl

read_db $build/eco_final.odb
read_kit_liberty

# SUPPLY PINS
# global_connect passes over dont_touch cells, so the spare gates and their tie cells, marked at the spares stage,
# kept their VDD and VSS pins on no net (1,248 pins in sign-off's grid check, run route-17), although they sit on the
# rails. The mark is lifted for the call and put back.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch true
}

# HAND-OFF VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# PARASITICS
extract_corners $build/spef
file rename -force $build/spef/typ.spef $build/spef/typ_1p20V_25C.spef
file rename -force $build/spef/slow.spef $build/spef/slow_1p08V_125C.spef
file rename -force $build/spef/fast.spef $build/spef/fast_1p32V_m40C.spef
