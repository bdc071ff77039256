source [file dirname [info script]]/setup.tcl

read_db $build/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives nothing"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name not found"
  }
  return $inst
}

# CLOCK SOURCES
# The same walk as the scan stitcher's, so that a spare flop lands in the domain its chain will be drawn from.
set domain_roots {
  core   u_core.u_clock_reset.u_core_clock_mux.u_cell
  spi    u_core.u_clock_reset.u_spi_clock_mux.u_cell
  fabric u_pad_fabric_clk
}
proc clock_domain {inst} {
  global domain_roots
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$source getMaster] getName]]} {
      set iterm [$source findITerm CLK]
      continue
    }
    set name [string map {\\ {}} [$source getName]]
    foreach {domain root} $domain_roots {
      if {$name eq $root} {
        return $domain
      }
    }
    fail "[$inst getName] is clocked from [$source getName]"
  }
  fail "[$inst getName] has no clock source"
}

# Core spares hang on the root gate's output, ahead of every unit gate, so they are never gated off. The fabric
# ones take the pad's net, which the tree stage moves below the fabric root buffer with the other fabric loads.
set clock_net(core) [output_net [find_inst u_core.u_clock_reset.u_root_gate.u_cell]]
set clock_net(spi) [output_net [find_inst u_core.u_clock_reset.u_spi_clock_mux.u_cell]]
set clock_net(fabric) [[[find_inst u_pad_fabric_clk] findITerm p2c] getNet]

# BANK PIN ROWS
# Each bank's pin rows are a region for that bank's own cells, inside the bank column, where no group may go. The
# column spans the core from its left edge, so a group that serves a register there sits beyond the rows' right end.
set core [$block getCoreArea]
set pin_rows {}
foreach region [$block getRegions] {
  if {![string match bank_pins_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    if {[$box xMin] != [$core xMin]} {
      fail "pin rows [$region getName] do not start at the core's left edge"
    }
    lappend pin_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $pin_rows] == 0} {
  fail "no bank pin rows found"
}

# REGISTERS
# A control register in a bank's pin rows counts towards the fine points at the rows' right end, at its own height.
set registers {}
set control_registers {}
set in_pin_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} {
    continue
  }
  lassign [center $inst] x y
  lappend registers [list $x $y [clock_domain $inst]]
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $spare_control_units {
    if {[string match $unit.* $name]} {
      foreach box $pin_rows {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x && $x <= $bx1 && $by0 <= $y && $y <= $by1} {
          set x $bx1
          incr in_pin_rows
          break
        }
      }
      lappend control_registers [list $x $y]
    }
  }
}
puts "spares: [llength $registers] scan flops, [llength $control_registers] of them in the control units,\
  $in_pin_rows of those in the bank pin rows"

# FREE AREA
# A group's point is free when its footprint, widened by the clearance, touches no blockage and no macro halo, and
# rows run under the whole footprint.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [array names row_spans]]
set row_base [lindex $row_bottoms 0]

set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu $macro_halo]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A bank channel's blockage leaves the rows along the bank's pins open, and the lowest one also leaves the clock root
# cells beside the keep-out. Both belong to the channel, so the obstacle spans the bank's width up to the bank.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [macro_instances] {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$macro yMin] >= [$box yMax] \
      && [$macro yMin] - [$box yMax] < [dbu $spare_clearance] + $halo} {
      lappend obstacles [list [expr {min([$box xMin], [$macro xMin])}] [$box yMin] \
        [expr {max([$box xMax], [$macro xMax])}] [$macro yMin]]
    }
  }
}

# Rows a group needs, from a first-fit fill of its cells into rows of the group width.
set group_width [dbu $spare_group_width]
set fill_widths {}
foreach {label master_name} $spare_group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "spare cell $master_name not found"
  }
  set width [$master getWidth]
  set slot 0
  while {$slot < [llength $fill_widths] && [lindex $fill_widths $slot] + $width > $group_width} {
    incr slot
  }
  if {$slot == [llength $fill_widths]} {
    lappend fill_widths 0
  }
  lset fill_widths $slot [expr {[lindex $fill_widths $slot] + $width}]
  set cell_slot($label) $slot
}
set group_rows [llength $fill_widths]
set group_height [expr {$group_rows * $row_height}]

proc first_row {y} {
  global row_base row_height group_height
  return [expr {$row_base + round(double($y - $group_height / 2 - $row_base) / $row_height) * $row_height}]
}

proc is_free {x y} {
  global obstacles row_spans group_width group_height group_rows row_height spare_clearance
  set clearance [dbu $spare_clearance]
  set x0 [expr {$x - $group_width / 2}]
  set x1 [expr {$x + $group_width / 2}]
  set bottom [first_row $y]
  set top [expr {$bottom + $group_height}]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 - $clearance < $bx1 && $bx0 < $x1 + $clearance && $bottom - $clearance < $by1 && $by0 < $top + $clearance} {
      return 0
    }
  }
  for {set row 0} {$row < $group_rows} {incr row} {
    set row_y [expr {$bottom + $row * $row_height}]
    if {![info exists row_spans($row_y)]} {
      return 0
    }
    set covered 0
    foreach span $row_spans($row_y) {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# A point that is not free moves to the nearest free spot on rings of 10 um, up to half its own pitch.
proc free_spot {x y reach} {
  if {[is_free $x $y]} {
    return [list $x $y]
  }
  set step [dbu 10.0]
  for {set ring 1} {$ring * $step <= $reach} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * $step}] [expr {-$ring * $step}] [expr {$i * $step}] [expr {$ring * $step}] \
        [expr {-$ring * $step}] [expr {$i * $step}] [expr {$ring * $step}] [expr {$i * $step}]] {
        set cost [expr {hypot($dx, $dy)}]
        if {($best eq "" || $cost < $best_cost) && [is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
          set best_cost $cost
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# GRID
# Coarse points cover the whole core. Fine points share the coarse origin and are kept where their own square holds
# enough registers of the control units.
set coarse [dbu $spare_coarse_pitch]
set fine [dbu $spare_fine_pitch]
set candidates {}
for {set x [expr {[$core xMin] + $coarse / 2}]} {$x < [$core xMax]} {incr x $coarse} {
  for {set y [expr {[$core yMin] + $coarse / 2}]} {$y < [$core yMax]} {incr y $coarse} {
    lappend candidates [list $x $y coarse]
  }
}

set fine_x0 [expr {[$core xMin] + $coarse / 2 - (($coarse - $fine) / 2 / $fine) * $fine}]
set fine_y0 [expr {[$core yMin] + $coarse / 2 - (($coarse - $fine) / 2 / $fine) * $fine}]
for {set x $fine_x0} {$x < [$core xMax]} {incr x $fine} {
  for {set y $fine_y0} {$y < [$core yMax]} {incr y $fine} {
    if {($x - [$core xMin] - $coarse / 2) % $coarse == 0 && ($y - [$core yMin] - $coarse / 2) % $coarse == 0} {
      continue
    }
    set count 0
    foreach register $control_registers {
      lassign $register rx ry
      if {abs($rx - $x) <= $fine / 2 && abs($ry - $y) <= $fine / 2} {
        incr count
      }
    }
    if {$count >= $spare_fine_registers} {
      lappend candidates [list $x $y fine]
    }
  }
}

# Moved points that come closer than half a fine pitch to a group already laid are dropped.
set points {}
set dropped 0
set candidates [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]
set moved 0
foreach candidate $candidates {
  lassign $candidate x y grid
  set reach [expr {($grid eq "coarse" ? $coarse : $fine) / 2}]
  set spot [free_spot $x $y $reach]
  if {$spot eq ""} {
    incr dropped
    continue
  }
  lassign $spot sx sy
  set crowded 0
  foreach point $points {
    if {hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy) < $fine / 2} {
      set crowded 1
    }
  }
  if {$crowded} {
    incr dropped
    continue
  }
  if {$sx != $x || $sy != $y} {
    incr moved
  }
  lappend points [list $sx $sy $grid]
}
puts "spares: [llength $candidates] grid points, $moved moved and $dropped dropped"

# DOMAIN OF EACH POINT
# A point takes the clock source of most scan flops within the domain radius, or of the nearest flop if none is that
# close. The SPI flops are outnumbered by core flops of the same unit wherever they sit, and so are the departure
# port's fabric flops. A domain that wins fewer than spare_domain_min_groups points therefore takes those where its
# share of the nearby flops is largest, and a domain that holds spare_domain_min_share of the flops near a point with
# no group of its own within a coarse pitch takes that point.
set radius [dbu $spare_domain_radius]
set domains {core fabric spi}
set point_index 0
foreach point $points {
  lassign $point x y
  foreach domain $domains {
    set votes($point_index,$domain) 0
  }
  set nearest ""
  foreach register $registers {
    lassign $register rx ry domain
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance <= $radius} {
      incr votes($point_index,$domain)
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $domain
      set nearest_distance $distance
    }
  }
  set best $nearest
  set best_votes 0
  set total 0
  foreach domain $domains {
    incr total $votes($point_index,$domain)
    if {$votes($point_index,$domain) > $best_votes} {
      set best $domain
      set best_votes $votes($point_index,$domain)
    }
  }
  set total_votes($point_index) $total
  set point_domain($point_index) $best
  incr point_index
}

foreach domain $domains {
  set won [llength [lsearch -all [lmap {key value} [array get point_domain] {set value}] $domain]]
  set shares {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {$point_domain($index) ne $domain && $votes($index,$domain) > 0} {
      lappend shares [list $index [expr {double($votes($index,$domain)) / $total_votes($index)}]]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $shares] {
    if {$won >= $spare_domain_min_groups} {
      break
    }
    set point_domain([lindex $entry 0]) $domain
    incr won
  }
}

for {set index 0} {$index < [llength $points]} {incr index} {
  lassign [lindex $points $index] x y
  foreach domain $domains {
    if {$domain eq $point_domain($index) || $total_votes($index) == 0
      || double($votes($index,$domain)) / $total_votes($index) < $spare_domain_min_share} {
      continue
    }
    set covered 0
    for {set other 0} {$other < [llength $points]} {incr other} {
      lassign [lindex $points $other] ox oy
      if {$point_domain($other) eq $domain && hypot($ox - $x, $oy - $y) <= $coarse} {
        set covered 1
      }
    }
    if {!$covered} {
      set point_domain($index) $domain
    }
  }
}

# GROUPS
# Gates and ties are kept from repair, and the tie nets too, so that neither is buffered, split or removed. Flops stay
# free for the tree builder and the stitcher, which leave a kept cell alone. A kept net takes no new connection, so
# the tie nets are marked once the group is wired.
file mkdir $build/reports
set report [open $build/reports/spares.rpt w]
puts $report "# group x_um y_um domain grid cells core_flops fabric_flops spi_flops (flops within the domain radius)"
set index 0
foreach point $points {
  lassign $point x y grid
  set domain $point_domain($index)
  set prefix spare_$index
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]

  set bottom [first_row $y]
  set x0 [expr {$x - $group_width / 2 - ($x - $group_width / 2) % $site_width}]
  set cursor [lrepeat $group_rows $x0]
  foreach {label master_name} $spare_group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$label]
    set slot $cell_slot($label)
    set row_y [expr {$bottom + $slot * $row_height}]
    set orient [lindex [lindex $row_spans($row_y) 0] 2]
    $inst setOrient $orient
    $inst setLocation [lindex $cursor $slot] $row_y
    $inst setPlacementStatus PLACED
    lset cursor $slot [expr {[lindex $cursor $slot] + [$master getWidth]}]

    switch -glob $master_name {
      sg13g2_tielo {
        [$inst findITerm L_LO] connect $low_net
        $inst setDoNotTouch 1
      }
      sg13g2_tiehi {
        [$inst findITerm L_HI] connect $high_net
        $inst setDoNotTouch 1
      }
      sg13g2_sdf* {
        [$inst findITerm D] connect $low_net
        [$inst findITerm RESET_B] connect $high_net
        [$inst findITerm CLK] connect $clock_net($domain)
        set q_net [odb::dbNet_create $block ${prefix}_${label}_q]
        [$inst findITerm Q] connect $q_net
        incr flop_count($domain)
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr group_count($domain)
  puts $report [format "%d %.2f %.2f %s %s %d %d %d %d" $index [microns $x] [microns $y] $domain $grid \
    [expr {[llength $spare_group_cells] / 2}] $votes($index,core) $votes($index,fabric) $votes($index,spi)]
  incr index
}
close $report

# SUPPLY PINS
# The kept gates and ties are joined to the rails here, since later stages' global_connect passes over them.
global_connect_kept

# SUMMARY
# The share is taken as sign-off counts logic cells, buffers and ties aside.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]] \
    && ![regexp {^sg13g2_(buf|tie|fill|decap|antenna)} [$master getName]]} {
    incr logic_cells
  }
}
set spare_logic 0
set spare_cells 0
foreach {label master_name} $spare_group_cells {
  incr spare_cells $index
  if {![regexp {^sg13g2_(buf|tie)} $master_name]} {
    incr spare_logic $index
  }
}
puts "spares: $index groups, $spare_cells cells, $spare_logic of them logic cells"
foreach domain {core fabric spi} {
  if {![info exists group_count($domain)]} {
    set group_count($domain) 0
    set flop_count($domain) 0
  }
  puts "spares: $domain domain, $group_count($domain) groups, $flop_count($domain) flops"
}
puts [format "spares: %.2f%% of %d logic cells" [expr {100.0 * $spare_logic / $logic_cells}] $logic_cells]
if {$index == 0} {
  fail "no spare group was placed"
}

write_db $build/spares.odb
