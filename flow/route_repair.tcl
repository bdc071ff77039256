source [file dirname [info script]]/setup.tcl

# REPAIR ON GLOBAL ROUTES
# Each mode is repaired in a session of its own (REPAIR_MODE), on the global routes of its input database and the
# wire values fitted to the routed extraction (flow/rc.tcl): design rules, setup and hold in func, hold in shift,
# design rules and hold in capture. The detailed route that follows then gives the final wires, and only what these
# estimates missed is left to the ECO stage. The margins are derived from route-20's estimate against its extraction
# (runs/estimate.rst).
set mode $::env(REPAIR_MODE)
read_db $::env(REPAIR_INPUT)
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
source [file dirname [info script]]/rc.tcl
set_flow_rc
set_flow_dont_use
set block [ord::get_db_block]

# Cells that this session leaves as they are stay locked while the others are legalized.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# FABRIC CLOCK DELAY
# In shift, sign-off holds every register's clock arrival within 1.2 ns of the mean of all. Run route-7's fabric
# registers arrived from 2.474 ns (mean of all 3.717 ns at the slow corner), 0.043 ns too early at 79 registers,
# with the fabric insertion at most 3.100 ns in func against the 3.5 ns limit: flow/cts.tcl stops its delay chain
# at 3.1 ns on the placement estimate, and the routed tree came out 0.13 ns faster than that estimate. Two more
# buf_2 stages ahead of the fabric root (about 0.09 ns each at the slow corner on route-7) move the fabric
# registers about 0.18 ns later, which leaves about 0.14 ns on the port skew and 0.2 ns on the insertion limit.
# A third stage since route-23, whose port skew in shift missed by 0.3 ps (1.2003 ns): its earliest fabric register
# arrived at 2.442 ns against route-22's 2.537 ns with the same chain, since route-22's ECO had put three antenna
# diodes on the fabric pad's core-side net (0.205 pF against 0.160 pF, so a slower edge into the first delay stage).
# The mean of all registers moved less (3.643 against 3.690 ns). Route-22's fabric insertion was at most 3.195 ns in
# func, so the third stage leaves about 0.2 ns of the 3.5 ns limit.
if {$mode eq "func"} {
  set fabric_root [$block findInst clock_fabric_root]
  if {$fabric_root eq "NULL"} {
    fail "clock_fabric_root not found"
  }
  lassign [$fabric_root getLocation] root_x root_y
  foreach stage {0 1 2} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins clock_fabric_root/A] \
      -location [list [microns $root_x] [microns $root_y]] -buffer_name clock_fabric_delay_$stage \
      -net_name clock_fabric_delay_${stage}_out
    set net [[[$block findInst clock_fabric_root] findITerm A] getNet]
    $net setSigType CLOCK
    puts "repair: [$net getName] drives the fabric root"
  }
}

# BANK BUSES
# A net to the SRAM inputs of two or more banks gets a buffer in each bank's pin rows for that bank's pins, so that
# the bus carries buffer inputs into the channels and each SRAM input is driven from beside it. On route-21 the
# post-route repair buffered such buses on the placement estimate, which draws them straight across the banks, and
# one came out at 0.68 ns of slew at three SRAM inputs (limit 0.595 ns).
if {$mode eq "func"} {
  set sram_pins {}
  foreach inst [macro_instances] {
    if {[regexp {u_bank\\?\[(\d+)\\?\]\.u_ram\.u_sram$} [$inst getName]]} {
      foreach pin [get_pins -quiet [$inst getName]/A_*] {
        dict set sram_pins "[$inst getName]/[get_property $pin lib_pin_name]" $pin
      }
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set buses {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set by_bank {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {u_bank\\?\[(\d+)\\?\]\.u_ram\.u_sram$} [$inst getName] -> index]} {
        dict lappend by_bank $index $iterm
      }
    }
    if {[dict size $by_bank] >= 2} {
      lappend buses $by_bank
    }
  }
  set bus_buffers 0
  foreach by_bank $buses {
    dict for {index iterms} $by_bank {
      set bank [[lindex $iterms 0] getInst]
      set pins {}
      set x 0
      foreach iterm $iterms {
        set key "[$bank getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $sram_pins $key]} {
          fail "no timing pin for $key"
        }
        lappend pins [dict get $sram_pins $key]
        incr x [lindex [$iterm getAvgXY] 1]
      }
      set x [expr {$x / [llength $iterms]}]
      set y [expr {[lindex [bank_pin_rows $bank] 3] - $row_height}]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name bank_bus_$bus_buffers -net_name bank_bus_${bus_buffers}_out
      incr bus_buffers
    }
  }
  puts "repair: [llength $buses] bank buses, $bus_buffers buffers in the banks' pin rows"
}

# GLOBAL ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_route_layer_adjustments
file mkdir $build/reports
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion_repair_$mode.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
report_state "$mode, global routes"

# REPAIR
# A data slew limit for design repair alone (sign-off keeps the Liberty limits). Single-size gates that drive nets
# out of the bank column's reach ran at 1.2 ns of slew on run route-7, where repair then judged setup on estimates
# that missed their detours; with the 20% margin the limit acts at 0.96 ns.
if {$mode eq "func"} {
  set_max_transition 1.2 [current_design]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin
} elseif {$mode eq "shift"} {
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5
} elseif {$mode eq "capture"} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5
} else {
  fail "REPAIR_MODE must be func, shift or capture"
}

# New and resized cells are legalized around the others, which are locked.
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
check_placement -verbose
puts "repair $mode: $changed cells new or resized"

report_state "$mode, after repair"
report_design_area

write_db $::env(REPAIR_OUTPUT)
