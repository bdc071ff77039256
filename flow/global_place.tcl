source [file dirname [info script]]/setup.tcl

read_db $build/pdn.odb
read_kit_liberty
read_constraints $::env(SDC)
check_constraints
source $platform/setRC.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# GLOBAL PLACEMENT
set place_options [list -density $place_density -routability_driven]
if {$timing_driven} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options

# LOGIC OUT OF THE BANK COLUMN
# The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so a wire between two channels of the bank column
# cannot cross a bank: it leaves the column at its east side, runs past the bank and comes back. The placer's wire
# model draws it straight across, and on runs route-7 and route-8 it put most of the read-data AND-OR's gates in the
# channels, between the capture registers of two banks; after routing those nets ran up to 3.5 times their
# half-perimeter and every setup miss went through them (runs/closure.rst). Each cell in the column that is joined to
# a cell in another channel than its own, to cells in two channels, or only to cells east of the column, moves to the
# column's east side at the same height, where upright wires are free; the legalizer finds the sites. Cells with a pin on a macro, a pad or a net with over 100 pins (resets, scan enable, clocks), tie cells and
# clock gates stay.
proc column_band {x y} {
  global column_banks column_x1
  if {$x > $column_x1} {
    return east
  }
  set band 0
  foreach box $column_banks {
    if {$y < [$box yMin]} {
      return $band
    }
    incr band
  }
  return $band
}
set block [ord::get_db_block]
set column_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_core.u_queue_manager.u_bank*" [$inst getName]]} {
    lappend column_banks [$inst getBBox]
  }
}
if {[llength $column_banks] != 8} {
  fail "expected eight bank SRAMs, found [llength $column_banks]"
}
set column_banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column_banks]
set column_x1 [[lindex $column_banks 0] xMax]
proc column_bands {inst} {
  set bands {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    if {[llength $others] > 100} continue
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[[$other_inst getMaster] isBlock] || [[$other_inst getMaster] isPad]} {
        return stays
      }
      lassign [$other_inst getLocation] other_x other_y
      dict set bands [column_band $other_x $other_y] 1
    }
  }
  return [dict keys $bands]
}
proc column_leaves {inst} {
  global column_x1
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst isFixed]} {
    return 0
  }
  if {[string match sg13g2_tie* [$master getName]] || [string match *lgcp* [$master getName]]} {
    return 0
  }
  lassign [$inst getLocation] x y
  if {$x > $column_x1} {
    return 0
  }
  set bands [column_bands $inst]
  if {$bands eq "stays" || $bands eq ""} {
    return 0
  }
  set channels [lsearch -all -inline -not $bands east]
  return [expr {[llength $channels] >= 2 || [llength $channels] == 0
    || ([llength $channels] == 1 && [lindex $channels 0] != [column_band $x $y])}]
}

# The cells joined across channels are found first, then those that the moves leave joined only to cells east of
# the column, until none is left.
set column_east [expr {$column_x1 + [dbu 10]}]
set column_moves {}
foreach inst [$block getInsts] {
  if {[column_leaves $inst]} {
    lappend column_moves $inst
  }
}
set moving $column_moves
while {[llength $moving] > 0} {
  foreach inst $moving {
    $inst setLocation $column_east [lindex [$inst getLocation] 1]
  }
  set moving {}
  foreach inst [$block getInsts] {
    if {[column_leaves $inst]} {
      lappend moving $inst
      lappend column_moves $inst
    }
  }
}
# Stacked at one x, the moved gates packed the channels' mouths, where every channel's wires turn, and the router
# stalled at 364 Metal2 shorts there (run route-10). Each moved cell goes instead to the mean height of the cells it is
# joined to, twice over so that chains of moved cells settle, in eight columns 10 um apart.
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
set column_y0 [[lindex $column_banks 0] yMin]
set column_y1 [[lindex $column_banks end] yMax]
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
