source [file dirname [info script]]/setup.tcl

# SECOND ROUTE
# The wires of the first route are kept wherever the ECO stages left a net's pins and cells as they were, and only
# the nets that eco_move, eco_repair and the test-mode hold repairs changed are routed again: a net whose pins
# changed, or one with a new, resized or moved cell. On route-13's and route-15's first routes this took about half
# the time of routing everything again (runs/second_route.rst). A plain global_route after the touched wires are
# taken out routes only the nets without wires. With global_route -start_incremental and -end_incremental instead,
# the detailed router took such nets across the bank SRAMs on Metal4 and stayed at about 1,700 shorts with the SRAMs'
# supply pins. No stage before this one may extract in the session that writes its database (DRT-1010,
# flow/extract.tcl). Two sessions: ECO_STEP=snapshot records the first route's cells and nets, and ECO_STEP=route
# routes the last ECO stage's database.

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
if {$::env(ECO_STEP) eq "snapshot"} {
  read_db $build/detail_route.odb
  lassign [snapshot] cells nets
  set out [open $snapshot_file w]
  puts $out [list set cells_before $cells]
  puts $out [list set nets_before $nets]
  close $out
  puts "eco: snapshot of [dict size $cells] cells and [dict size $nets] nets written"
  exit 0
}
if {$::env(ECO_STEP) ne "route"} {
  fail "ECO_STEP must be snapshot or route"
}

read_db $build/eco_capture_hold.odb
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
puts "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets touched, wires of $destroyed taken out;\
  $unrouted nets without wires to route"
file mkdir $build/reports

# CONGESTION ROUND
# The kept wires can fill a gcell that a changed net must cross: on fc3090f the global route ended with two
# overflows at the bank column (capacity 3, usage 4, vertical), and the detailed router refused its guides
# (DRT-0352). After such a route, every kept net with a pin within two gcells of an overflowed gcell, or whose pins
# span it, loses its wires too, and the global route runs again. Three rounds at most; overflow after the last stops
# the stage.
proc congested_boxes {report} {
  set boxes {}
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    } elseif {[string match "*bbox*" $line]} {
      fail "unparsed line in $report: $line"
    }
  }
  close $source
  return $boxes
}

# The router writes its report from the database's marker categories and, once a category exists, writes its old
# markers again after a round without overflow (on f26bbed, round 2 read the same two gcells at a total overflow of
# 0). Each round therefore starts with the router's categories taken out and no report file; a round without
# overflow writes none.
set old_categories {}
foreach category [$block getMarkerCategories] {
  lappend old_categories [$category getName]
}
for {set round 1} {1} {incr round} {
  set report $build/reports/congestion_eco_$round.rpt
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ni $old_categories} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  file delete -force $report
  global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $report
  set boxes {}
  if {[file exists $report]} {
    set boxes [congested_boxes $report]
  }
  puts "eco: global route round $round, [llength $boxes] overflowed gcells"
  if {[llength $boxes] == 0} {
    break
  }
  if {$round == 3} {
    fail "global route still overflows after $round rounds ($report)"
  }
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set margin [expr {2 * ($x1 - $x0)}]
      if {[lindex $xs end] >= $x0 - $margin && [lindex $xs 0] <= $x1 + $margin \
        && [lindex $ys end] >= $y0 - $margin && [lindex $ys 0] <= $y1 + $margin} {
        odb::dbWire_destroy $wire
        dict set touched [$net getName] 1
        incr freed
        break
      }
    }
  }
  puts "eco: wires of $freed more kept nets taken out near the overflow"
}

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
