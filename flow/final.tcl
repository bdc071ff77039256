source [file dirname [info script]]/setup.tcl

read_db $build/eco_route.odb
read_kit_liberty

# SUPPLY PINS
# Connects the dont_touch cells' supply pins too (global_connect_kept in the setup script).
global_connect_kept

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

# No net may reach sign-off with its extracted resistors in parts (flow/spef_opens.py, eco_route.tcl).
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  if {[catch {exec [python_command] [file dirname [info script]]/spef_opens.py $build/spef/$corner.spef --fail \
    2>@ stderr} split]} {
    fail "the extraction at $corner splits nets or cannot be read: $split"
  }
}
