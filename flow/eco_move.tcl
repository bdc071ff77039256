source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rc.tcl

# LOGIC OUT OF THE BANK COLUMN
# The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so a wire between two channels of the bank column
# cannot cross a bank: it leaves the column at its side, runs past the bank and comes back. On run route-7 the worst
# setup paths (bank_read_selected to departure_code, -1.17 ns after the second route) zigzagged through four
# channels: the read-data AND-OR's gates and the repair's buffers stood in the channels, and their nets were routed
# up to 3.5 times their half-perimeter, while every estimate drew them straight across the banks (runs/closure.rst).
#
# This stage reads the routed database, extracts it, and moves each combinational cell that lies inside the column
# and sits on a setup path within MOVE_SLACK of failing to the column's east side at the same height, where upright
# wires are free. Cells with a pin on an SRAM or on a clock net, and registers, stay. The moved cells are legalized
# with every other cell locked, and the wires of their nets are taken out, so that the next stage estimates those
# nets and extracts the rest.
set move_slack 0.3
read_db $build/detail_route.odb
read_kit_corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS, as in flow/eco_repair.tcl.
set move_dir $build/eco_move
estimate_parasitics -placement
read_spef -corner slow $move_dir/slow.spef
read_spef -corner fast $move_dir/fast.spef
report_worst_slack -max -digits 3

# THE COLUMN: the bounding box of the eight bank SRAMs.
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_core.u_queue_manager.u_bank*" [$inst getName]]} {
    set box [$inst getBBox]
    if {$column eq ""} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$column eq ""} {
  fail "no bank SRAM found"
}
lassign $column col_x0 col_y0 col_x1 col_y1
puts "column: [microns $col_x0] [microns $col_y0] [microns $col_x1] [microns $col_y1] um"

proc movable {inst} {
  global col_x0 col_y0 col_x1 col_y1
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} {
    return 0
  }
  lassign [$inst getLocation] x y
  if {$x < $col_x0 || $x > $col_x1 || $y < $col_y0 || $y > $col_y1} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} {
      if {[$net getSigType] eq "CLOCK"} { return 0 }
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { return 0 }
    }
  }
  return 1
}

# THE CELLS
set moved {}
set endpoints 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $move_slack] {
  incr endpoints
  foreach pin [[$path path] pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [dict exists $moved [$inst getName]]} continue
    if {[movable $inst]} {
      dict set moved [$inst getName] [$inst getLocation]
    }
  }
}
puts "eco move: $endpoints endpoints within $move_slack ns, [dict size $moved] cells in the column on their paths"

# East of the column, 10 um clear of the SRAMs, at the same height; the legalizer finds the site.
set east [expr {$col_x1 + [dbu 10]}]
remove_fill_cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name location} $moved {
  set inst [$block findInst $name]
  $inst setLocation $east [lindex $location 1]
  puts "eco move: $name [[$inst getMaster] getName] from [microns [lindex $location 0]] [microns [lindex $location 1]]"
}
detailed_placement -max_displacement {1500 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The moved cells' nets lose their wires; the next stage estimates them.
set cleared 0
set nets {}
dict for {name location} $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco move: wires of $cleared nets taken out"

write_db $build/eco_move.odb
