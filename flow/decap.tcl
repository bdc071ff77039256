source [file dirname [info script]]/setup.tcl

read_db $build/route_repair.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin [dbu $decap_bin]

# REGIONS
# Each bin of the core belongs to one region at most, the first that claims it.
proc bin_index {x y} {
  global core bin
  return [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
}

proc claim_box {region x0 y0 x1 y1} {
  global region_of
  lassign [bin_index $x0 $y0] i0 j0
  lassign [bin_index [expr {$x1 - 1}] [expr {$y1 - 1}]] i1 j1
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {![info exists region_of($i,$j)]} {
        set region_of($i,$j) $region
      }
    }
  }
}

# Clock root and trunk
set reach [dbu $decap_clock_reach]
set root_names {u_core.u_clock_reset.u_core_clock_mux.u_cell u_core.u_clock_reset.u_root_gate.u_cell clock_wake_buffer
  clock_root_buffer clock_tap}
set clock_cells {}
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $root_names} {
    lappend found $name
  }
  if {$name in $root_names || [string match clock_trunk_* $name]} {
    lappend clock_cells $inst
  }
}
foreach name $root_names {
  if {$name ni $found} {
    fail "clock cell $name not found"
  }
}
foreach inst $clock_cells {
  set box [$inst getBBox]
  claim_box clock [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# SRAM pin rows and the cells on SRAM pins
set depth [dbu $decap_sram_depth]
set sram_count 0
foreach inst [macro_instances] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  incr sram_count
  set box [$inst getBBox]
  set x0 [$box xMax]
  set y0 [$box yMax]
  set x1 [$box xMin]
  set y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [[$cell getMaster] getType] eq "CORE"} {
        set cell_box [$cell getBBox]
        claim_box sram [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]
      }
    }
  }
  if {$y0 == [$box yMin]} {
    claim_box sram $x0 [expr {$y0 - $depth}] $x1 $y0
  } elseif {$y1 == [$box yMax]} {
    claim_box sram $x0 $y1 $x1 [expr {$y1 + $depth}]
  } else {
    fail "[$inst getName]: pins on neither the north nor the south edge"
  }
}
if {$sram_count == 0} {
  fail "no SRAM found"
}

# Sorter array, by the density of its registers and gates
foreach inst [$block getInsts] {
  if {[string match u_core.u_sorter* [$inst getName]]} {
    set box [$inst getBBox]
    lassign [bin_index [$box xMin] [$box yMin]] i j
    incr sorter_cells($i,$j)
  }
}
if {![array exists sorter_cells]} {
  fail "no cell of u_core.u_sorter found"
}
foreach key [array names sorter_cells] {
  if {$sorter_cells($key) >= $decap_sorter_cells} {
    lassign [split $key ,] i j
    set x [expr {[$core xMin] + $i * $bin}]
    set y [expr {[$core yMin] + $j * $bin}]
    claim_box sorter $x $y [expr {$x + $bin}] [expr {$y + $bin}]
  }
}

# FREE SITES
# Rows minus placed cells minus hard placement blockages, as runs of sites cut where the bin changes. The rows are
# already cut around the macros and their halos.
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set runs {}
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set taken [expr {[info exists occupied($row_y)] ? $occupied($row_y) : {}}]
  foreach box $hard_blockages {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $row_y + $row_height && $by1 > $row_y} {
      lappend taken [list $bx0 $bx1]
    }
  }
  set x $row_x
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $row_end $row_end]]] {
    lassign $span start end
    set start [expr {min(max($start, $row_x), $row_end)}]
    if {$start > $x} {
      # Gap from x to start on the site grid, split at bin edges. Blockage edges need not lie on the grid.
      set site [expr {($x - $row_x + $site_width - 1) / $site_width}]
      set last [expr {($start - $row_x) / $site_width}]
      while {$site < $last} {
        set left [expr {$row_x + $site * $site_width}]
        lassign [bin_index [expr {$left + $site_width / 2}] [expr {$row_y + $row_height / 2}]] i j
        set edge [expr {[$core xMin] + ($i + 1) * $bin}]
        set next [expr {min($last, ($edge - $row_x + $site_width - 1) / $site_width)}]
        if {[info exists region_of($i,$j)]} {
          lappend runs [list $region_of($i,$j) $left $row_y [expr {$next - $site}] [$row getOrient]]
        }
        set site $next
      }
    }
    set x [expr {max($x, min(max($end, $row_x), $row_end))}]
  }
}

set regions {clock sram sorter}
foreach region $regions {
  set free_sites($region) 0
}
foreach run $runs {
  incr free_sites([lindex $run 0]) [lindex $run 3]
}

# PLAN
# Each run is filled from its west end while its region stays under the region's share of the sites seen so far, so
# that the cells spread over the region and every run keeps its east end free. An sg13g2_decap_4 goes only where an
# sg13g2_decap_8 no longer fits. The shares are scaled down together until the total just reaches the target.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach master_name {sg13g2_decap_8 sg13g2_decap_4} {
  set master($master_name) [[ord::get_db] findMaster $master_name]
  if {$master($master_name) eq "NULL"} {
    fail "$master_name not in the libraries"
  }
  set sites($master_name) [expr {[$master($master_name) getWidth] / $site_width}]
}

proc plan_cells {scale} {
  global runs regions decap_fraction decap_capacitance sites site_width
  foreach region $regions {
    set seen($region) 0
    set used($region) 0
  }
  set cells {}
  set total 0.0
  foreach run $runs {
    lassign $run region x y count orient
    incr seen($region) $count
    set left $count
    while {$used($region) < $decap_fraction($region) * $scale * $seen($region)} {
      set master_name [expr {$left >= $sites(sg13g2_decap_8) ? "sg13g2_decap_8" : "sg13g2_decap_4"}]
      if {$left < $sites($master_name)} {
        break
      }
      lappend cells [list $region $master_name $x $y $orient]
      incr x [expr {$sites($master_name) * $site_width}]
      incr left -$sites($master_name)
      incr used($region) $sites($master_name)
      set total [expr {$total + $decap_capacitance($master_name)}]
    }
  }
  return [list $total $cells]
}

set target [expr {$decap_target * 1000.0}]
lassign [plan_cells 1.0] most cells
if {$most < $target} {
  fail [format "the regions hold %.1f pF at their fractions, less than the target of %.1f pF" [expr {$most / 1000}] [expr {$target / 1000}]]
}
set low 0.0
set high 1.0
for {set step 0} {$step < 20} {incr step} {
  set scale [expr {($low + $high) / 2}]
  lassign [plan_cells $scale] total trial
  if {$total >= $target} {
    set high $scale
    set cells $trial
  } else {
    set low $scale
  }
}
set scale $high

# PLACEMENT
set count 0
foreach cell $cells {
  lassign $cell region master_name x y orient
  set inst [odb::dbInst_create $block $master($master_name) decap_${region}_$count]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr count
}
global_connect
check_placement

foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
        fail "[$inst getName]/$pin is not on $pin"
      }
    }
  }
}

# REPORT
file mkdir $build/reports
set report [open $build/reports/decap.rpt w]
puts $report [format "target %.1f pF, fractions scaled by %.3f, capacitance at 1.2 V typical" [expr {$target / 1000}] $scale]
puts $report [format "%-8s %10s %9s %8s %8s %8s %9s" region free_sites fraction decap_8 decap_4 sites pF]
set all_free 0
set all_sites 0
set all_capacitance 0.0
foreach master_name {sg13g2_decap_8 sg13g2_decap_4} {
  set all($master_name) 0
}
foreach region $regions {
  foreach master_name {sg13g2_decap_8 sg13g2_decap_4} {
    set placed($master_name) 0
  }
  foreach cell $cells {
    if {[lindex $cell 0] eq $region} {
      incr placed([lindex $cell 1])
    }
  }
  set used [expr {$placed(sg13g2_decap_8) * $sites(sg13g2_decap_8) + $placed(sg13g2_decap_4) * $sites(sg13g2_decap_4)}]
  set capacitance [expr {$placed(sg13g2_decap_8) * $decap_capacitance(sg13g2_decap_8) + $placed(sg13g2_decap_4) * $decap_capacitance(sg13g2_decap_4)}]
  puts $report [format "%-8s %10d %9.3f %8d %8d %8d %9.1f" $region $free_sites($region) \
    [expr {$free_sites($region) ? double($used) / $free_sites($region) : 0}] $placed(sg13g2_decap_8) $placed(sg13g2_decap_4) $used [expr {$capacitance / 1000}]]
  incr all_free $free_sites($region)
  incr all_sites $used
  set all_capacitance [expr {$all_capacitance + $capacitance}]
  foreach master_name {sg13g2_decap_8 sg13g2_decap_4} {
    incr all($master_name) $placed($master_name)
  }
}
puts $report [format "%-8s %10d %9.3f %8d %8d %8d %9.1f" total $all_free [expr {double($all_sites) / $all_free}] \
  $all(sg13g2_decap_8) $all(sg13g2_decap_4) $all_sites [expr {$all_capacitance / 1000}]]
puts $report ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $report "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
close $report
puts [format "decap: %d cells, %.1f pF in %d of %d free sites of the dense regions" $count [expr {$all_capacitance / 1000}] $all_sites $all_free]

write_db $build/decap.odb
