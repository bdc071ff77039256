source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

# POST-ROUTE REPAIR
# Setup, hold and design rules are repaired on the extracted wires of the routed database, and the next stage
# (flow/eco_route.tcl) routes the result again.
read_db $build/eco_move.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A data slew limit for this session's design repair alone (sign-off keeps the Liberty limits). On run route-6 the
# setup misses ran through single-size cells that drive nets across or out of the bank column: an a22oi_1 whose
# output wire reached 188 fF after the second route, and on the global routes of run route-7 an a22oi_1 and an
# xor2_1 on the worst link path drove 91 and 94 fF with slews of 1.19 and 1.22 ns at the slow corner. Timing repair
# on such nets is judged on the placement estimate of the nets it makes, which misses the detour that the second
# route takes; a slew limit makes design repair put a buffer beside each such driver instead. With the 20% margin
# below it acts at 0.96 ns; on route-7's global routes (placement estimate) 1,045 pins were over 1.0 ns.
set_max_transition 1.2 [current_design]

# PARASITICS
# The routed wires are extracted by flow/extract.tcl in a session of its own ahead of this one. Extraction rewrites
# wire ends at macro pins in the session's memory, and the second route keeps the wires of this database, which the
# detailed router then rejects as diagonal (DRT-1010). Nets that the repair creates or changes take the placement
# estimate.
set eco_dir $build/eco
estimate_parasitics -placement
read_spef -corner slow $eco_dir/slow.spef
read_spef -corner fast $eco_dir/fast.spef

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
report_state "routed, extracted"

# What each net joins and where each cell stands, to find what the repair changed.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# FABRIC CLOCK DELAY
# In shift, sign-off holds every register's clock arrival within 1.2 ns of the mean of all. Run route-7's fabric
# registers arrived from 2.474 ns (mean of all 3.717 ns at the slow corner), 0.043 ns too early at 79 registers,
# with the fabric insertion at most 3.100 ns in func against the 3.5 ns limit: flow/cts.tcl stops its delay chain
# at 3.1 ns on the placement estimate, and the routed tree came out 0.13 ns faster than that estimate. Two more
# buf_2 stages ahead of the fabric root (about 0.09 ns each at the slow corner on route-7) move the fabric
# registers about 0.18 ns later, which leaves about 0.14 ns on the port skew and 0.2 ns on the insertion limit.
set fabric_root [$block findInst clock_fabric_root]
if {$fabric_root eq "NULL"} {
  fail "clock_fabric_root not found"
}
lassign [$fabric_root getLocation] root_x root_y
foreach stage {0 1} {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins clock_fabric_root/A] \
    -location [list [microns $root_x] [microns $root_y]] -buffer_name clock_fabric_eco_delay_$stage \
    -net_name clock_fabric_eco_delay_${stage}_out
  set net [[[$block findInst clock_fabric_root] findITerm A] getNet]
  $net setSigType CLOCK
  puts "eco: [$net getName] drives the fabric root"
}

# REPAIR
# Fill is taken out so that new and resized cells find room, and every cell that was there is locked while they are
# legalized. The margins allow for the second route, whose wires differ from the first.
# Run route-6 showed why each margin is what it is: its second route missed setup by 0.51 ns where this stage's
# estimate had +0.15 (the wires it had touched took detours across the bank column), and the delay cells that hold
# repair put at the SRAM inputs broke the SRAMs' slew limit (0.765 ns against 0.595), since design repair had run
# before them. Design repair therefore runs again after hold repair, and hold repair once more after it.
remove_fill_cells
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.25 -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.08
report_state "after setup and hold repair"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.08
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1500 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGES
lassign [snapshot] cells_after nets_after
set changed_cells 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed_cells
  }
}
set changed_nets 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    incr changed_nets
  }
}
puts "eco: $changed_cells cells new, resized or moved, $changed_nets nets new or changed"

report_state "after repair, untouched nets extracted, touched nets estimated"
report_design_area

write_db $build/eco_repair.odb
