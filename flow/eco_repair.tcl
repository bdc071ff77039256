source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

# REPAIR ON THE ROUTED DATABASE
# Setup, hold and design rules in func on the extracted wires of the only detailed route. The test modes' hold
# follows in flow/eco_hold.tcl, and flow/eco_route.tcl then routes only the nets that these stages changed.
read_db $build/detail_route.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted by flow/extract.tcl in a session of its own ahead of this one. Extraction rewrites
# wire ends at macro pins in the session's memory, and the ECO route keeps the wires of this database, which the
# detailed router then rejects as diagonal (DRT-1010). Hold is repaired first on the extraction alone: with a
# placement estimate set, a trial delay cell that the repair undoes leaves its net on that estimate, and on route-18's
# pad net arr_conn_core[3] the repair then read 0.283 pF for 0.193 pF and passed the endpoint by (runs/estimate.rst).
# The other repairs follow with the placement estimate for the nets that they create or change.
set eco_dir $build/eco
read_spef -corner slow $eco_dir/slow.spef
read_spef -corner fast $eco_dir/fast.spef

# SRAM INPUTS
proc sram_inputs {} {
  set pins {}
  foreach inst [macro_instances] {
    if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
      foreach pin [get_pins -quiet [$inst getName]/A_*] {
        if {[get_property $pin direction] eq "input" && ![string match "*A_CLK" [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
  puts "ten worst hold endpoints at SRAM inputs, fast corner"
  report_checks -path_delay min -corner fast -to [sram_inputs] -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 3
}
report_state "routed, extracted"
lassign [route_snapshot] cells_before nets_before

# REPAIR
# Fill is taken out so that new and resized cells find room.
remove_fill_cells

# ANTENNAS
# The nets that the jumpers of the global route left open get diodes beside the routed wires. The ECO route then
# routes them with the nets that the repairs change, since a detailed route of their own would cost the router's
# first passes over the whole die.
repair_antennas_in_rows -iterations 1 -ratio_margin 10

repair_timing -hold -hold_margin $eco_hold_margin
report_state "after hold repair on the extraction"
estimate_parasitics -placement
read_spef -corner slow $eco_dir/slow.spef
read_spef -corner fast $eco_dir/fast.spef

# SRAM input slew
# Design repair judges a net by its placement estimate, so it passes an SRAM input whose route wraps round the
# SRAM's corner. Each SRAM input above 80% of the SRAM views' slow limit (0.595 ns) on the extracted wires gets a
# stronger drive: a buf_1 or buf_2 driver (a placement repair buffer sized for the estimate) is sized up to buf_4,
# and a gate or a buf_4 gets a buf_4 beside it for the SRAM pin alone. At 0.476 ns the typical and fast slews stay
# under their limits (0.476 and 0.38 ns). A buf_8 or larger driver is left as it is, since a buf_4 after it was
# slower and a larger cell found no room. On route-11's wires, a buf_4 at the SRAM pin instead left shorts among the
# SRAM's pins that the router had not cleared after 30 minutes. The buffers are inserted ahead of the resizing,
# since OpenSTA stops on insert_buffer after replace_cell under extracted parasitics (EST-0104).
set sram_slew_limit 0.476
set resize {}
set buffer {}
foreach pin [sram_inputs] {
  set slew [get_property $pin slew_max]
  if {$slew > $sram_slew_limit} {
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]]]
    set master [[[sta::sta_to_db_inst [get_cells $driver]] getMaster] getName]
    puts "eco: [get_full_name $pin] slew [format %.3f $slew] ns, driver $driver $master"
    if {[regexp {^sg13g2_buf_[12]$} $master]} {
      dict set resize $driver 1
    } elseif {![regexp {^sg13g2_buf_(8|16)$} $master]} {
      lappend buffer [list [get_full_name $pin] $driver]
    }
  }
}

# SRAM output load
# Design repair leaves a net that a macro drives alone, and the SRAM outputs are weak (0.064 pF limit). On run
# route-13 the second route took bank 3's A_DOUT[34] to 0.069 pF for one flop 250 um away. Every SRAM output above
# 80% of the limit on the extracted wires of the slow corner gets a buf_4 at its pin, which then drives the loads.
set sram_load_limit 0.0512
set output_buffers {}
foreach cell [get_cells -hierarchical *u_sram] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set load [expr {[$net capacitance [sta::find_scene slow] max] * 1e12}]
    if {$load > $sram_load_limit} {
      puts "eco: [get_full_name $pin] load [format %.4f $load] pF"
      lappend output_buffers [list [get_full_name $pin] [get_full_name $net]]
    }
  }
}

# Setup
# Sizing first, for drivers that repair_timing passes by. On run
# route-12 the second route's one miss (-0.100 ns at an SRAM address) ran through four buf_1 that placement repair
# had left on nets of 120 to 160 fF, each with a slew near 1 ns. Every buf_1 or buf_2 with a slew over 0.5 ns on a
# path within 0.1 ns of failing setup is sized up to buf_4.
foreach cell [concat [get_cells -filter "ref_name == sg13g2_buf_1" *] [get_cells -filter "ref_name == sg13g2_buf_2" *]] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $output slew_max] > 0.5 && [get_property $output slack_max] < 0.1} {
    puts "eco: [get_full_name $cell] [get_property $cell ref_name], slew [format %.3f [get_property $output slew_max]] ns,\
      setup slack [format %.3f [get_property $output slack_max]] ns"
    dict set resize [get_full_name $cell] 1
  }
}

# Any other gate with a slew over 0.5 ns on such a path gets a buf_4 beside it that takes all its loads. On run
# route-16 the last miss (-0.040 ns, bank read select to dep_write_head) ran through an xor2_1, which has no larger
# size, driving 78 fF at 1.02 ns of slew after the second route.
set gate_buffers {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_*" *] {
  if {[regexp {^sg13g2_(buf|IOPad|tie|fill|decap|antenna|dlygate|s?lgcp)} [get_property $cell ref_name]]} {
    continue
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net ne "" && [get_property $output slew_max] > 0.5 && [get_property $output slack_max] < 0.1} {
      puts "eco: [get_full_name $output] [get_property $cell ref_name], slew [format %.3f [get_property $output slew_max]] ns,\
        setup slack [format %.3f [get_property $output slack_max]] ns"
      lappend gate_buffers [list [get_full_name $cell] [get_full_name $net]]
    }
  }
}

set count 0
foreach item $buffer {
  lassign $item pin driver
  lassign [[sta::sta_to_db_inst [get_cells $driver]] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name sram_slew_$count -net_name sram_slew_${count}_out
  incr count
}
set outputs 0
foreach item $output_buffers {
  lassign $item pin net
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] \
    -location [list [microns $x] [microns $y]] -buffer_name sram_load_$outputs -net_name sram_load_${outputs}_out
  incr outputs
}
set gates 0
foreach item $gate_buffers {
  lassign $item driver net
  lassign [[sta::sta_to_db_inst [get_cells $driver]] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] \
    -location [list [microns $x] [microns $y]] -buffer_name gate_slew_$gates -net_name gate_slew_${gates}_out
  incr gates
}
foreach driver [dict keys $resize] {
  replace_cell [get_cells $driver] sg13g2_buf_4
}
puts "eco: [dict size $resize] buffers sized up to buf_4, $count buf_4 inserted beside SRAM input drivers,\
  $outputs at SRAM outputs, $gates beside other gates"
report_worst_slack -max -digits 3

# DESIGN RULES AND SETUP
# Design rules ahead of setup, so that the setup repair sees the buffers that design repair adds. The antenna diodes
# above count as loads against the kit's fanout limit of 8. On route-23 two of them took a placement buffer's net in
# the path from pop_armed to the sorter's entry stamps from 8 loads to 10, and design repair, run after the setup
# repair, put a buf_1 on 138 fF there (eight fanout misses and three slew misses, 15 buffers on 11 nets). The stage's
# own report went from +0.322 to -0.446 ns of setup with nothing after it to mend that, and sign-off read -0.280 ns on
# the routed result.
# Design repair runs with the antenna diodes off their nets (repair_design_without_diodes, flow/setup.tcl). With the
# diodes on their nets, run route-25's design repair here found 13 fanout misses (and 2 slew and 3 capacitance misses)
# and put 23 buffers on 18 nets, sized on the placement estimate; one such buf_1 (fanout21206) reached 322 fF after
# the ECO route (limit 300 fF) and carried sign-off's worst setup path (-0.234 ns, bank_init to bank 7's A_DIN[21]).
repair_design_without_diodes -slew_margin 20 -cap_margin 20
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -repair_tns 100
report_worst_slack -max -digits 3

# HOLD
# After design rules, since a delay cell at an SRAM input adds load to the net ahead of it. The hold margin covers the
# nets that the repair makes, which are timed on the placement estimate until they are routed. Every cell that was
# there is locked while new and resized cells are legalized.
repair_timing -hold -hold_margin $eco_hold_margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
claim_bank_pin_cells
detailed_placement -max_displacement {1500 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGES
lassign [route_snapshot] cells_after nets_after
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
