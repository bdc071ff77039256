source [file dirname [info script]]/setup.tcl

# INCREMENTAL SECOND ROUTE (trial, not a stage of the flow)
# flow/eco_route.tcl takes every wire out after the ECO stages and routes the whole design again (about an hour at
# 8 threads). This trial keeps the first route's wires wherever the ECO stages left a net's pins and cells as they
# were, and routes again only the nets that eco_move, eco_repair and eco_shift_hold changed: a net whose pins
# changed, or one with a new, resized or moved cell. A plain global_route after the touched wires are taken out
# routes only the nets without wires (1,174 on route-13's databases). With global_route -start_incremental and
# -end_incremental instead, the detailed router took such nets across the bank SRAMs on Metal4 and stayed at about
# 1,700 shorts with the SRAMs' supply pins after 11 iterations (runs/second_route.rst). The wires must not have been extracted in the session that wrote them (DRT-1010,
# flow/extract.tcl), which holds for eco_move.odb and eco_repair.odb only when those stages read their parasitics
# from an extraction of their own. flow/trial_second_route.sh runs the ECO stages that way and then this script in
# two sessions (TRIAL_STEP=snapshot on detail_route.odb, TRIAL_STEP=route on eco_shift_hold.odb). It writes
# eco_route.odb in the build folder, which flow/extract.tcl and flow/eco_final.tcl then take as the second route's.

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

set snapshot_file $build/first_route_snapshot.tcl
if {$::env(TRIAL_STEP) eq "snapshot"} {
  read_db $build/detail_route.odb
  lassign [snapshot] cells nets
  set out [open $snapshot_file w]
  puts $out [list set cells_before $cells]
  puts $out [list set nets_before $nets]
  close $out
  puts "trial: snapshot of [dict size $cells] cells and [dict size $nets] nets written"
  exit 0
}
if {$::env(TRIAL_STEP) ne "route"} {
  fail "TRIAL_STEP must be snapshot or route"
}

read_db $build/eco_shift_hold.odb
read_kit_liberty
source $snapshot_file
set block [ord::get_db_block]

remove_fill_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
lassign [snapshot] cells_after nets_after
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
puts "trial: $changed_cells cells new, resized or moved; [dict size $touched] nets touched, wires of $destroyed taken out;\
  $unrouted nets without wires to route"
file mkdir $build/reports
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion_eco.rpt

set route_options [list -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_route {*}$route_options
for {set round 1} {$round <= 3} {incr round} {
  remove_fill_cells
  set repaired [repair_antennas -iterations 1 -ratio_margin 10]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  if {!$repaired} break
  detailed_route {*}$route_options
}
check_placement
check_antennas

write_db $build/eco_route.odb
