source [file dirname [info script]]/setup.tcl

# ECO ROUTE
# The wires of the detailed route are kept wherever the later stages left a net's pins and cells as they were, and
# only the nets that the antenna diodes, the repair and the test-mode hold repairs changed are routed again: a net
# whose pins changed, or one with a new, resized or moved cell. A plain global_route after the touched wires are
# taken out routes only the nets without wires. With global_route -start_incremental and -end_incremental instead,
# the detailed router took such nets across the bank SRAMs on Metal4 and stayed at about 1,700 shorts with the SRAMs'
# supply pins (run route-13).
read_db $build/eco_capture_hold.odb
read_kit_liberty
source $build/route_snapshot.tcl
set block [ord::get_db_block]

remove_fill_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_route_layer_adjustments
lassign [route_snapshot] cells_after nets_after
set touched {}
set changed_cells 0
dict for {name state} $cells_after {
  if {[string match "FILLER*" $name]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed_cells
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
    set net [$block findNet $name]
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $name 1
    }
  }
}
# The extraction orders each wire before it builds the net's resistors, and on a few wires the ordered wire falls
# apart although the routed shapes join every pin: sign-off's parasitics check then finds partial parasitics on the
# net (run route-29: spare_32_lo, from the first detailed route). flow/spef_opens.py finds such nets in the first
# route's extraction, which the ECO repair read, and their wires are taken out and routed again with the others.
set split [split [string trim [exec [python_command] [file dirname [info script]]/spef_opens.py $build/eco/slow.spef \
  2>@ stderr]] "\n"]
foreach name $split {
  if {[$block findNet $name] eq "NULL"} {
    fail "split net $name of the first route's extraction is not in the database"
  }
  dict set touched $name 1
}
puts "eco: [llength $split] nets split in the first route's extraction: [join $split {, }]"
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets touched, wires of $destroyed taken out;\
  $unrouted nets without wires to route"
file mkdir $build/reports

# The kept wires can fill a gcell that a changed net must cross, and the detailed router refuses a guide with
# overflow (DRT-0352), so overflow stops the stage, with the congested gcells in its report. The router writes that
# report from the database's marker categories, old ones included, so those are taken out first.
foreach category [$block getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}
set report $build/reports/congestion_eco.rpt
file delete -force $report
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $report
if {[file exists $report]} {
  set source [open $report]
  set overflow [regexp {bbox} [read $source]]
  close $source
  if {$overflow} {
    fail "the ECO route's global route overflows ($report)"
  }
}

set route_options [list -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_route {*}$route_options
# Each antenna round routes its diodes' nets again, which can break the rule on a rerouted net. Rounds go on until
# one finds no violation; three did not reach that in trial eco-29 (63, 6 and 11 diodes, one net left), so the stage
# allows six and stops if the last still inserted diodes.
set antenna_rounds 6
set antenna_clean 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  remove_fill_cells
  set repaired [repair_antennas_in_rows -iterations 1 -ratio_margin 10]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  if {!$repaired} {
    set antenna_clean 1
    break
  }
  detailed_route {*}$route_options
}
if {!$antenna_clean} {
  fail "antenna violations remain after $antenna_rounds rounds of antenna repair"
}
check_placement
check_antennas

write_db $build/eco_route.odb
