source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

# Endpoint slacks, clock arrivals and net loads of one mode on one parasitics source, written as a table for
# flow/estimate_compare.py. ESTIMATE_SOURCE is global_route (a global route of ESTIMATE_ODB as flow/global_route.tcl
# makes it, and its estimate) or extracted (ESTIMATE_ODB with the slow and fast SPEF of ESTIMATE_SPEF_DIR).
set source $::env(ESTIMATE_SOURCE)
set odb $::env(ESTIMATE_ODB)
set table_file $::env(ESTIMATE_TABLE)
set write_nets [expr {[info exists ::env(ESTIMATE_NETS)] && $::env(ESTIMATE_NETS)}]
if {$source ni {global_route extracted}} {
  fail "ESTIMATE_SOURCE must be global_route or extracted, not $source"
}
set inputs [list $odb $::env(SDC)]
if {$source eq "extracted"} {
  foreach corner {slow fast} {
    lappend inputs $::env(ESTIMATE_SPEF_DIR)/$corner.spef
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
file delete $table_file

read_db $odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set block [ord::get_db_block]

# PARASITICS
if {$source eq "global_route"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $::env(ESTIMATE_SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(ESTIMATE_SPEF_DIR)/fast.spef

  # Only drivers of nets without wires may lack parasitics: pad pins, unused SRAM outputs, spare and load cells.
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  set unrouted 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found} $name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } elseif {[set pin [get_pins -quiet $name]] ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      fail "unannotated driver $name not found in the netlist"
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      fail "routed net [$net getName] has no extracted parasitics"
    }
    incr unrouted
  }
  puts "estimate: $unrouted unannotated drivers, each on a net without wires"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set table [open $table_file.new w]
puts $table "source\t$source\t[file tail $odb]\t[file tail $::env(SDC)]"

# ENDPOINT SLACKS
# Every constrained endpoint, setup at the slow corner and hold at both.
set counts {}
foreach {check delay scene} {setup max slow hold min slow hold min fast} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 1e30] {
    puts $table "slack\t$check\t$scene\t[get_full_name [get_property $path endpoint]]\t[get_full_name [get_property \
      $path startpoint]]\t[format %.4f [get_property $path slack]]"
    incr count
  }
  if {$count == 0} {
    fail "no $check endpoint at $scene"
  }
  lappend counts "$check $scene $count"
}
puts "estimate: endpoints [join $counts {, }]"

# CLOCK ARRIVALS
# As flow/clock_latency.tcl, midway between the early and late arrival of the rising edge, for one corner: the tag
# of a path names its corner.
proc scene_latencies {pin scene} {
  set found {}
  foreach min_max {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock] || $path_scene ne $scene} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $clock $min_max]} {
        dict set found $clock $min_max $time
      }
      dict set found $clock $min_max [tcl::mathfunc::$min_max $time [dict get $found $clock $min_max]]
    }
    $paths finish
  }
  set midway {}
  dict for {clock times} $found {
    if {[dict exists $times min] && [dict exists $times max]} {
      dict set midway $clock [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
    }
  }
  return $midway
}

set sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] \
    -filter "lib_pin_name == A_CLK"]] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set arrivals 0
foreach scene {slow fast} {
  dict for {name pin} $sinks {
    dict for {clock latency} [scene_latencies $pin $scene] {
      puts $table "latency\t$scene\t$clock\t$name\t[format %.4f $latency]"
      incr arrivals
    }
  }
}
if {$arrivals == 0} {
  fail "no clock sink has a propagated arrival"
}
puts "estimate: $arrivals sink arrivals"

# NET LOADS
# Every signal net with a driver: its load and wire capacitance at the slow corner, the worst slew at its pins, the
# worst setup and hold slack through its driver, whether it has a pin on a bank SRAM or pins in two or more channels
# of the bank column (the class of flow/column_nets.tcl), and its pin count without and with antenna diodes.
if {$write_nets} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_core.u_queue_manager.u_bank*" [$inst getName]]} {
      lappend banks [$inst getBBox]
    }
  }
  if {[llength $banks] != 8} {
    fail "expected eight bank SRAMs, found [llength $banks]"
  }
  set banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks]
  set column_x1 [[lindex $banks 0] xMax]

  proc channel {x y} {
    global banks column_x1
    if {$x > $column_x1} {
      return east
    }
    set channel 0
    foreach box $banks {
      if {$y < [$box yMin]} {
        return $channel
      }
      incr channel
    }
    return $channel
  }

  set slow [sta::find_scene slow]
  set nets 0
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} continue
    set driver [sta::net_driver_pins $net]
    if {[llength $driver] != 1} continue
    set driver [lindex $driver 0]

    set bank 0
    set channels {}
    set iterms [$db_net getITerms]
    set cell_pins 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        incr cell_pins
      }
      if {[[$inst getMaster] isBlock]} {
        if {![string match "u_core.u_queue_manager.u_bank*" [$inst getName]]} continue
        set bank 1
        set box [$inst getBBox]
        set where [channel [$box xMin] [expr {[$box yMin] - 1}]]
      } else {
        lassign [$inst getLocation] x y
        set where [channel $x $y]
      }
      if {$where ne "east"} {
        dict set channels $where 1
      }
    }
    set column [expr {[$db_net getSigType] eq "SIGNAL" && [llength $iterms] >= 2 && [llength $iterms] <= 100
      && [dict size $channels] >= 2}]

    set slew 0.0
    foreach pin [sta::net_pins $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set setup [get_property $driver slack_max]
    set hold [get_property $driver slack_min]
    puts $table [join [list net [get_full_name $net] [$db_net getSigType] $bank $column $cell_pins [llength $iterms] \
      [format %.5f [expr {[$net capacitance $slow max] * 1e12}]] \
      [format %.5f [expr {[$net wire_capacitance $slow max] * 1e12}]] [format %.4f $slew] \
      [format %.4f [expr {$setup > 1e20 ? 1e9 : $setup}]] [format %.4f [expr {$hold > 1e20 ? 1e9 : $hold}]]] "\t"]
    incr nets
  }
  if {$nets == 0} {
    fail "no signal net with a driver"
  }
  puts "estimate: $nets nets"

  # Cells apart from fill, to compare the two netlists.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_masters} {
      puts $table "cell\t[$inst getName]\t$master"
    }
  }

  # Wire lengths of the same nets, from the global route or from the routed wires.
  set length_file $table_file.lengths
  file delete $length_file
  set length_option [expr {$source eq "global_route" ? "-global_route" : "-detailed_route"}]
  report_wire_length -net [get_nets *] $length_option -file $length_file
  if {![file exists $length_file]} {
    fail "no wire length report"
  }
}

close $table
file rename -force $table_file.new $table_file
puts "estimate: $source table in $table_file"
