source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

# LAST REPAIR ON THE ROUTED DATABASE
# The repair of flow/eco_repair.tcl times the first route's wires, and flow/eco_route.tcl then routes every net
# again. On run route-11 nothing timed the second route's wires before sign-off, which found a hold miss at an SRAM
# data input (its net and the SRAM's clock path had changed) and two SRAM data inputs over the SRAM's slew limit
# (a buf_1 whose net the second route took 300 um out of its way). This stage extracts the final wires as
# sign-off does, repairs design rules, setup and hold on them, and routes only what it changed.
read_db $build/eco_route.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted by flow/extract.tcl ahead of this session.
set final_dir $build/eco_final
estimate_parasitics -placement
read_spef -corner slow $final_dir/slow.spef
read_spef -corner fast $final_dir/fast.spef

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
report_state "second route, extracted"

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
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# REPAIR
remove_fill_cells
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental -allow_congestion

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
# repair_timing stops on the incremental global route here (GRT-0703), so setup is repaired by sizing. On run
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

# Hold at pad inputs
# In run route-18 the second route's congestion round rerouted the fabric input arr_conn[3] from its pad to its flop,
# 1.4 mm across the die, and that flop's hold read +0.008 ns at the slow corner on the extracted wires. The hold
# repair below left it as it was, with no cell on the pad's net (why was not traced), and after this stage's routing
# sign-off read -0.014 ns. Every endpoint below the hold margin whose net a pad drives gets a
# delay cell at its pin, placed at the pin, when its setup slack is over 1 ns at every corner.
# The path ends are read out before any other timing query, which frees them.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 200 -endpoint_path_count 1] {
  lappend hold_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set pad_holds {}
foreach end $hold_ends {
  lassign $end pin_name hold
  set pin [get_pins $pin_name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match sg13g2_IOPad* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set setup [get_property $pin slack_max]
  puts "eco: $pin_name hold [format %.3f $hold] ns from pad\
    [get_full_name $driver], setup slack [format %.3f $setup] ns"
  if {$setup > 1.0 && [lsearch -exact $pad_holds $pin_name] < 0} {
    lappend pad_holds $pin_name
  }
}
set delays 0
foreach pin $pad_holds {
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name pad_hold_$delays -net_name pad_hold_${delays}_out
  incr delays
}
puts "eco: $delays delay cells at pad-driven hold endpoints"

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

# SETUP
# The second route keeps the first route's wires and routes the changed nets round them. On run route-16 that left a
# bank read path 0.635 ns short, through long nets driven by single-size gates (an xor2_1 at 1.0 ns of slew), and
# the buffer sizing above left -0.079 ns, so setup is repaired on the extracted wires ahead of hold.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -repair_tns 100
report_worst_slack -max -digits 3

# Design rules before hold, since a delay cell at an SRAM input adds load to the net ahead of it. The hold margin
# of 0.05 ns covers the nets that the repair makes, which are timed on the placement estimate until they are routed.
# Every cell that was there is locked while new and resized cells are legalized.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05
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

# CHANGED NETS
# A net is routed again when its pins changed or one of its cells is new, resized or moved.
lassign [snapshot] cells_after nets_after
set touched {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_final.rpt

# DETAILED ROUTING
set route_options [list -output_drc $build/reports/eco_final_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 2} {incr round} {
  set repaired [repair_antennas -iterations 1 -ratio_margin 10]
  if {!$repaired} break
  detailed_route {*}$route_options
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
check_antennas
global_connect

write_db $build/eco_final.odb

# RESULT
estimate_parasitics -placement
extract_corners $final_dir/after
read_spef -corner slow $final_dir/after/slow.spef
read_spef -corner fast $final_dir/after/fast.spef
report_state "after repair, routed and extracted"
report_design_area
