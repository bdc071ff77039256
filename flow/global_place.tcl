source [file dirname [info script]]/setup.tcl

read_db $build/pdn.odb
read_kit_liberty
read_constraints $::env(SDC)
check_constraints
source $platform/setRC.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# CAPTURE REGISTERS
# The pin rows are blocked during global placement, and a capture register placed freely went wherever its read
# select was, up to 1.8 mm east, and legalization then pulled it back alone. Each read data register is put under
# its SRAM output, in the two rows next to the pins, and the read flag register and clock gate under the clock pin,
# fixed while the placer runs, so that the read select is placed against them.
set block [ord::get_db_block]
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  fail "no row at y [microns $y]"
}
set held {}
foreach bank [macro_instances] {
  if {![regexp {u_bank\\?\[(\d+)\\?\]\.u_ram\.u_sram$} [$bank getName] -> index]} {
    continue
  }
  lassign [bank_pin_rows $bank] rows_x0 rows_y0 rows_x1 rows_y1
  set row_height [[[row_at $rows_y0] getSite] getHeight]
  set site_width [[[row_at $rows_y0] getSite] getWidth]
  set clock_x [lindex [[$bank findITerm A_CLK] getAvgXY] 1]
  set slot 0
  foreach inst [$block getInsts] {
    if {![regexp "u_bank\\\\?\\\[$index\\\\?\\\]\\.u_ram\\.(.*)\$" [$inst getName] -> local] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^read_data\\?\[(\d+)\\?\]} $local -> bit]} {
      set pin_x [lindex [[$bank findITerm "A_DOUT\[$bit\]"] getAvgXY] 1]
      set row [expr {$bit % 2}]
    } else {
      set pin_x $clock_x
      set row [expr {2 + $slot}]
      incr slot
    }
    set y [expr {$rows_y1 - ($row + 1) * $row_height}]
    set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {$rows_x0 + max(0, round(double($x - $rows_x0) / $site_width)) * $site_width}]
    $inst setOrient [[row_at $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "capture registers: [llength $held] cells placed under their banks' pins"

# GLOBAL PLACEMENT
set place_options [list -density $place_density -routability_driven]
if {$timing_driven} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# BANK PIN ROWS
# The rows' blockage from the floorplan gives way to an exclusive region for each bank's group.
foreach inst [macro_instances] {
  if {![regexp {u_bank\\?\[(\d+)\\?\]\.u_ram\.u_sram$} [$inst getName] -> index]} {
    continue
  }
  set rows [bank_pin_rows $inst]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $rows} {
      odb::dbBlockage_destroy $blockage
      incr found
    }
  }
  if {$found != 1} {
    fail "bank $index: expected one blockage over its pin rows, found $found"
  }
  set region [odb::dbRegion_create $block bank_pins_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$rows
  odb::dbGroup_create $region bank_pins_$index
}
claim_bank_pin_cells

# OUT OF THE COLUMN
# The placer puts the read select's gates and buffers against the capture registers, in the pin rows, and the
# legalizer would take each to the nearest free site, at the column's east edge in its channel's mouth, where every
# channel's wires turn (364 Metal2 shorts there on run route-10). Each cell on a bank, in a pin row or in a channel
# blockage that is no member of a bank's group goes instead to the mean height of the cells it is joined to, twice over so that chains
# of moved cells settle, in eight columns 10 um east of the column, and the legalizer finds its site from there.
set column_x1 0
set column_y0 [[$block getCoreArea] yMax]
set column_y1 0
set keep_clear {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bank [macro_instances] {
  if {[regexp {u_bank\\?\[\d+\\?\]\.u_ram\.u_sram$} [$bank getName]]} {
    set box [$bank getBBox]
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set column_x1 [expr {max($column_x1, [$box xMax])}]
    set column_y0 [expr {min($column_y0, [$box yMin])}]
    set column_y1 [expr {max($column_y1, [$box yMax])}]
  }
}
proc joined_height {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 100} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set sum [expr {$sum + [lindex [[$other getInst] getLocation] 1]}]
      incr count
    }
  }
  if {$count == 0} {
    return [lindex [$inst getLocation] 1]
  }
  return [expr {round($sum / $count)}]
}
set column_moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $keep_clear {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend column_moves $inst
      break
    }
  }
}
set column_east [expr {$column_x1 + [dbu 10]}]
foreach round {1 2} {
  set index 0
  foreach inst $column_moves {
    set y [expr {min(max([joined_height $inst], $column_y0), $column_y1)}]
    $inst setLocation [expr {$column_east + ($index % 8) * [dbu 10]}] $y
    incr index
  }
}
array set column_masters {}
foreach inst $column_moves {
  incr column_masters([[$inst getMaster] getName])
}
puts "column move: [llength $column_moves] cells east of x [microns $column_east] um"
foreach master [lsort [array names column_masters]] {
  puts "column move: $master $column_masters($master)"
}

write_db $build/global_place.odb
