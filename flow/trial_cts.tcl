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
# The cell Liberty limits every net to a fanout of 8, clock nets included, so leaves take 8 sinks at most.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set tree_options [list -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets]
clock_tree_synthesis {*}$tree_options
detailed_placement
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION
# A sink's latency is taken midway between its early and late arrival, so that the derates cancel.
proc arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $min_max]
  return [sta::time_sta_ui [$path arrival]]
}

set sinks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "lib_pin_name == A_CLK"]
foreach pin [all_registers -clock_pins] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}

foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name $clocks]
  set latency [expr {([arrival $pin min] + [arrival $pin max]) / 2.0}]
  lappend latencies($clock) $latency
  if {[get_property $pin lib_pin_name] eq "A_CLK"} {
    lappend latencies($clock,sram) $latency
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
  clk_core      clk_core       3.0 0.6
  clk_core,sram "clk_core SRAM" 3.0 0.6
  clk_fabric    clk_fabric     3.5 -
  clk_spi       clk_spi        -   -
} {
  if {![info exists latencies($clock)]} {
    fail "no sink of $title has a single clock"
  }
  set values $latencies($clock)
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
  set slew [sta::time_sta_ui [get_property $pin slew_max]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts $report [format "\n%d tree cells, fanout up to %d, sink slew up to %.3f ns (%s)" $tree_cells $worst_fanout \
  $worst_slew $worst_slew_pin]

# SETUP WITH THE TREE
puts $report "\nSETUP WITH PROPAGATED CLOCKS"
puts $report [format "%-12s %9s" clock "WNS ns"]
foreach clock {clk_core clk_fabric clk_spi} {
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $clock]] 0]
  puts $report [format "%-12s %9.3f" $clock [sta::time_sta_ui [$worst slack]]]
}
close $report
