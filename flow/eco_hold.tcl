source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

# POST-ROUTE HOLD REPAIR IN A TEST MODE
# flow/eco_repair.tcl repairs the functional mode. Run route-6 left one shift-mode hold miss after it (-0.133 ns at
# the fast corner, from the scan-in port arr_desc[11] to the SCD pin of a register of the SPI port), which that
# session cannot see, since the functional constraints hold scan_en at 0. Capture times the paths between the core,
# fabric and SPI trees and the scan enable's fan-out, which no other mode checks. One session for each test mode
# (HOLD_MODE) reads that mode's constraints and repairs hold alone, since the 40 ns scan period leaves setup far from
# binding.
#
# Parasitics: the first route's extraction alone, as in the first hold repair of flow/eco_repair.tcl. With the
# placement estimate alone, run route-27's capture session read +0.118 ns of hold from scan_en to the SCE pin of
# bank 6's read data registers, and sign-off read -0.042 ns: the estimate took the scan enable's pad net at 0.381 pF
# for 0.194 pF. With the extraction read over the estimate, a trial on route-27's databases still ended at -0.050 ns
# there: the repair tried a delay cell on that pad net, undid it, and so left the net on the placement estimate, as
# on route-18's pad net arr_conn_core[3] (runs/estimate.rst), where its own report read +0.384 ns. Nets that the ECO
# repair created have no extracted wires and are timed on the Liberty wire load model (EST-0027), which the hold
# margin of 0.1 ns covers; the nets that it split keep their extracted wires, which overstates their load, and are
# setup paths within 0.1 ns of failing, far from any hold limit.
set mode $::env(HOLD_MODE)
read_db $::env(HOLD_INPUT)
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
read_spef -corner slow $build/eco/slow.spef
read_spef -corner fast $build/eco/fast.spef
set block [ord::get_db_block]

puts "== $mode mode, before hold repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
# Capture times the scan enable's buffer tree, which the other modes hold constant, so its design rules are repaired
# in that session (REPAIR_DESIGN) ahead of hold.
# The antenna diodes are off their nets meanwhile (flow/setup.tcl): the ECO repair leaves the fanout misses that
# they make, and with them on, this repair split 14 such nets for 25 buffers on route-26's databases, in a mode that
# does not time the functional paths through them.
if {$::env(REPAIR_DESIGN)} {
  repair_design_without_diodes -slew_margin 20 -cap_margin 20
}
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5

# New and resized cells are legalized around the locked others.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
claim_bank_pin_cells
detailed_placement -max_displacement {1500 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco $mode hold: $changed cells new or resized"

puts "== $mode mode, after hold repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_design_area

write_db $::env(HOLD_OUTPUT)
