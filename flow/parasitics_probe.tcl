source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

# The session of flow/eco_final.tcl up to its hold repair, on PROBE_ODB with the SPEF of PROBE_SPEF_DIR, reading the
# load and hold slack of PROBE_END's pad net after each step. PROBE_CASE picks what stands behind the extraction and
# what the hold repair may do (runs/estimate.rst).
set case $::env(PROBE_CASE)
set end_name $::env(PROBE_END)
if {$case ni {flow no_moves dont_touch global trial detailed spef_only hold_first}} {
  fail "unknown PROBE_CASE $case"
}
foreach file [list $::env(PROBE_ODB) $::env(SDC) $::env(PROBE_SPEF_DIR)/slow.spef $::env(PROBE_SPEF_DIR)/fast.spef] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

read_db $::env(PROBE_ODB)
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# global: the global-route estimate. spef_only and hold_first: no estimate at all. detailed: the source set to
# detailed routing once the extraction is read, which makes the resizer estimate changed nets from global routes.
# Every other case has the stage's placement estimate.
remove_fill_cells
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
if {$case eq "global"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  global_route -start_incremental -allow_congestion
  if {$case ni {spef_only hold_first}} {
    estimate_parasitics -placement
  }
}
set end_pin [get_pins $end_name]
if {$end_pin eq ""} {
  fail "endpoint $end_name not found"
}
set pad_net [get_full_name [get_nets -of_objects $end_pin]]
if {$case ni {spef_only hold_first}} {
  puts "probe estimate: net $pad_net load slow\
    [format %.4f [expr {[[get_nets $pad_net] capacitance [sta::find_scene slow] max] * 1e12}]] pF"
}
read_spef -corner slow $::env(PROBE_SPEF_DIR)/slow.spef
read_spef -corner fast $::env(PROBE_SPEF_DIR)/fast.spef
if {$case eq "detailed"} {
  est::set_parasitics_src detailed_routing
}

proc probe {label} {
  global end_name pad_net
  set net [get_nets $pad_net]
  set pins [lsort [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]]
  puts "probe $label: net $pad_net, [llength $pins] pins, load slow\
    [format %.4f [expr {[$net capacitance [sta::find_scene slow] max] * 1e12}]] pF, hold\
    [format %.3f [get_property [get_pins $end_name] slack_min]] ns"
  report_worst_slack -min -digits 3
}
probe read

# REPAIR
# As flow/eco_final.tcl: design rules, then hold with its margin. The setup repair and sizing ahead of them leave the
# pad net as it was (runs/route_18.rst). Design repair stops on this database's global routes (RSZ-0074, a seven-pin
# net routed to six pins), so the global-route case skips it.
if {$case ne "global"} {
  repair_design -slew_margin 20 -cap_margin 20
  probe repair_design
}

if {$case eq "dont_touch"} {
  set_dont_touch [get_nets $pad_net]
}
# trial: the repair's trial move by hand, a hold cell halfway between driver and load. The repair keeps it only if
# the driver's slew grows by no more than 20% and setup does not fall below its margin.
if {$case eq "trial"} {
  set driver [get_pins -of_objects [get_nets $pad_net] -filter "direction == output"]
  set slew_before [get_property $driver slew_max]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  lassign [[sta::sta_to_db_pin $end_pin] getAvgXY] found x1 y1
  insert_buffer -buffer_cell $::env(PROBE_HOLD_CELL) -load_pins $end_pin \
    -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] -buffer_name probe_hold
  set slew_after [get_property $driver slew_max]
  puts "probe trial: driver slew [format %.3f $slew_before] ns before, [format %.3f $slew_after] ns after,\
    ratio [format %.2f [expr {$slew_after / $slew_before}]]"
  probe trial
  exit
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
# no_moves: a margin that no endpoint misses, so nothing is tried.
set hold_margin [expr {$case eq "no_moves" ? -1.0 : 0.05}]
set_debug_level RSZ repair_hold 3
set_debug_level RSZ journal 1
repair_timing -hold -hold_margin $hold_margin -verbose
set_debug_level RSZ repair_hold 0
set_debug_level RSZ journal 0
probe repair_hold

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "probe: [llength $added] cells added by the hold repair: [join $added {, }]"
set pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $end_name]]] {
  lappend pins "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
}
puts "probe: pins on the endpoint's net: [join $pins {, }]"
report_checks -path_delay min -to [get_pins $end_name] -fields {slew cap} -digits 3

# hold_first: the placement estimate and the extraction again, as the stage's later repairs need them, and those
# repairs.
if {$case eq "hold_first"} {
  estimate_parasitics -placement
  utl::teeStringBegin
  read_spef -corner slow $::env(PROBE_SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(PROBE_SPEF_DIR)/fast.spef
  set messages [utl::teeStringEnd]
  puts "probe: [regexp -all {Warning} $messages] warnings reading the extraction again"
  probe read_again

  # The stage's setup and design repairs after it, which could take the delay cell out again.
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -repair_tns 100
  repair_design -slew_margin 20 -cap_margin 20
  probe later_repairs
  set kept [lmap name $added {expr {[$block findInst [lindex $name 0]] ne "NULL" ? [lindex $name 0] : [continue]}}]
  puts "probe: [llength $kept] of [llength $added] hold cells left after the later repairs: [join $kept {, }]"
  report_worst_slack -max -digits 3
  report_checks -path_delay min -to [get_pins $end_name] -fields {slew cap} -digits 3
}
