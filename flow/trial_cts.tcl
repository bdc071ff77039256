source [file dirname [info script]]/setup.tcl

read_db $build/detail_place.odb
read_kit_liberty
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set placed_cells {}
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}

# CLOCK TREE
# The cell Liberty limits every net to a fanout of 8, clock nets included, so leaves take 8 sinks at most. The tree
# builder's macro latency balancing is turned off by -no_insertion_delay: it crashes on this design, and it would clock
# the SRAMs as late as the registers, where the read path wants them early.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set root_gate_name u_core.u_clock_reset.u_root_gate.u_cell
set tree_options [list -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -no_insertion_delay]
clock_tree_synthesis {*}$tree_options
detailed_placement
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP WITH THE TREE
foreach clock {clk_core clk_fabric clk_spi} {
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $clock]] 0]
  set setup_slack($clock) [sta::time_sta_ui [$worst slack]]
}

# INSERTION
# A sink's latency is the rising clock edge's arrival, taken midway between early and late so that the derates
# cancel. Every sink here is clocked on the rising edge.
proc latencies {pin} {
  set found {}
  foreach min_max {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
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
  return $found
}

# Registers and SRAMs are the sinks. Clock gates are not, and SRAMs show among the registers too.
set sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $cell] || [info exists seen($name)]} {
    continue
  }
  if {[string match RM_IHPSG13_* $cell] && [get_property $pin lib_pin_name] ne "A_CLK"} {
    continue
  }
  set seen($name) 1
  lappend sinks $pin
}

# The wake logic is clocked ahead of the root gate. A sink is behind the gate when the gate is among the buffers and
# clock gates that drive it.
set root_gate [$block findInst $root_gate_name]
if {$root_gate eq "NULL"} {
  fail "root gate $root_gate_name not found"
}
proc behind_root_gate {iterm} {
  global root_gate
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {$inst eq $root_gate} {
      return 1
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_*   { set iterm [$inst findITerm A] }
      sg13g2_*lgcp_* { set iterm [$inst findITerm CLK] }
      default        { return 0 }
    }
  }
  return 0
}

set shared_sinks 0
foreach pin $sinks {
  set found [latencies $pin]
  if {[dict size $found] != 1} {
    incr shared_sinks
    continue
  }
  dict for {clock times} $found {
    set latency [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
    lappend sink_latency($clock) $latency
    if {$clock eq "clk_core"} {
      set branch [expr {[behind_root_gate [sta::sta_to_db_pin $pin]] ? "gated" : "wake"}]
      lappend sink_latency($clock,$branch) $latency
    }
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      lappend sink_latency($clock,sram) $latency
    }
  }
}

set report_file $build/reports/trial_cts.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Trial tree on [file tail $build]/detail_place.odb, [file tail $::env(SDC)], slow 1.08 V 125 C, parasitics from placement"
puts $report "clock_tree_synthesis $tree_options"

puts $report "\nINSERTION (ns, midway between early and late arrival)"
puts $report [format "%-16s %6s %7s %7s %7s %7s %8s %6s" clock sinks min mean max spread "insertion" skew]
foreach {clock title insertion_limit skew_limit} {
  clk_core       clk_core         3.0 0.6
  clk_core,gated "clk_core gated" 3.0 0.6
  clk_core,wake  "clk_core wake"  3.0 0.6
  clk_core,sram  "clk_core SRAM"  3.0 0.6
  clk_fabric    clk_fabric     3.5 -
  clk_spi       clk_spi        -   -
} {
  if {![info exists sink_latency($clock)]} {
    fail "no sink of $title has a single clock"
  }
  set values $sink_latency($clock)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-16s %6d %7.3f %7.3f %7.3f %7.3f %8s %6s" $title [llength $values] $low $mean $high \
    [expr {$high - $low}] $insertion_limit $skew_limit]
}

# TREE CELLS
set tree_cells 0
set worst_fanout 0
foreach inst [$block getInsts] {
  if {[dict exists $placed_cells [$inst getName]]} {
    continue
  }
  incr tree_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set worst_fanout [expr {max($worst_fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
    }
  }
}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts $report "$shared_sinks sinks with no clock or more than one are left out"
puts $report [format "\n%d tree cells, fanout up to %d, sink slew up to %.3f ns (%s)" $tree_cells $worst_fanout \
  $worst_slew $worst_slew_pin]

puts $report "\nSETUP WITH PROPAGATED CLOCKS"
puts $report [format "%-12s %9s" clock "WNS ns"]
foreach clock {clk_core clk_fabric clk_spi} {
  puts $report [format "%-12s %9.3f" $clock $setup_slack($clock)]
}
close $report
