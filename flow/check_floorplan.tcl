source [file dirname [info script]]/settings.tcl

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL database: $odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set failures 0

proc report {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {dbu} {
  global units
  return [format %.2f [expr {double($dbu) / $units}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_of {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# UTILIZATION
# Decap and fill (the kit's spacer class) are physical-only and stay out of the figure, which is printed with them too.
set cell_area 0.0
set spacer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set with_spacers [expr {($cell_area + $spacer_area + $macro_area) / $core_area}]
report utilization [expr {$utilization <= $max_utilization}] [format \
  "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2), limit %.0f%%; %.1f%% with %.3f mm2 of decap and fill" \
  [expr {100 * $utilization}] [expr {$cell_area / $units / $units / 1e6}] [expr {$macro_area / $units / $units / 1e6}] \
  [expr {$core_area / $units / $units / 1e6}] [expr {100 * $max_utilization}] [expr {100 * $with_spacers}] \
  [expr {$spacer_area / $units / $units / 1e6}]]

# PLL KEEP-OUT
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  report "PLL" 0 "u_pll not found"
  puts "floorplan check: $failures failed"
  exit 1
}
set pll_box [box_of $pll]
set margin [expr {round($pll_keep_out * $units)}]
lassign $pll_box x0 y0 x1 y1
set keep_out [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [$inst isPlaced] && [overlaps [box_of $inst] $keep_out]} {
    lappend intruders [$inst getName]
  }
}
report "keep-out cells" [expr {[llength $intruders] == 0}] [expr {[llength $intruders] ? "inside: [lrange $intruders 0 4]" : "none inside [um [expr {$x1 - $x0 + 2 * $margin}]] um square around u_pll"}]

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [inside $keep_out [box_of $blockage]]} {
    set placement_blocked 1
  }
}
report "keep-out placement blockage" $placement_blocked "hard blockage over the keep-out"

set corridors {}
set pll_nets {}
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  lassign [box_of $iterm] px0 py0 px1 py1
  set pitch [$layer getPitchX]
  set corridor [list [expr {$px0 - $pitch}] $py0 [expr {$px1 + $pitch}] [lindex $keep_out 3]]
  lappend corridors [list [$layer getName] $corridor]
  if {[$iterm getNet] ne "NULL"} {
    dict set pll_nets [[$iterm getNet] getName] [list [$layer getName] $corridor]
  }
}

set keep_out_area [expr {double([lindex $keep_out 2] - [lindex $keep_out 0]) * ([lindex $keep_out 3] - [lindex $keep_out 1])}]
foreach layer_name $keep_out_layers {
  set open_area 0.0
  foreach corridor $corridors {
    lassign $corridor corridor_layer box
    if {$corridor_layer eq $layer_name} {
      lassign $box cx0 cy0 cx1 cy1
      set open_area [expr {$open_area + double($cx1 - $cx0) * ($cy1 - $cy0)}]
    }
  }
  set blocked_area 0.0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    lassign [box_of $obstruction] ox0 oy0 ox1 oy1
    lassign $keep_out kx0 ky0 kx1 ky1
    set dx [expr {min($ox1, $kx1) - max($ox0, $kx0)}]
    set dy [expr {min($oy1, $ky1) - max($oy0, $ky0)}]
    if {$dx > 0 && $dy > 0} {
      set blocked_area [expr {$blocked_area + double($dx) * $dy}]
    }
  }
  report "keep-out routing blockage $layer_name" [expr {$blocked_area >= $keep_out_area - $open_area - 1}] \
    [format "%.0f%% of the keep-out blocked, corridors %.1f um2" [expr {100 * $blocked_area / $keep_out_area}] [expr {$open_area / $units / $units}]]
}

# Wires are judged once the design is routed: only a PLL net may enter the keep-out, and only in its own corridor.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    set layer [$decoder getLayer]
    if {$opcode in {0 1 2}} {
      set previous {}
    }
    if {$opcode in {4 5}} {
      lassign [$decoder getPoint] x y
      set half [expr {[$layer getWidth] / 2}]
      if {[llength $previous] && [lindex $previous 2] eq $layer} {
        lassign $previous px py
        lappend shapes [list [$layer getName] [list [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
          [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]]
      } else {
        lappend shapes [list [$layer getName] [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
      }
      set previous [list $x $y $layer]
    }
    if {$opcode in {6 7} && [llength $previous]} {
      lassign $previous px py
      set previous [list $px $py $layer]
    }
  }
  return $shapes
}

set routed_nets 0
set stray {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set name [$net getName]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer_name box
    if {$layer_name ni $keep_out_layers || ![overlaps $box $keep_out]} {
      continue
    }
    if {[dict exists $pll_nets $name]} {
      lassign [dict get $pll_nets $name] corridor_layer corridor
      lassign $box bx0 by0 bx1 by1
      lassign $keep_out kx0 ky0 kx1 ky1
      set clipped [list [expr {max($bx0, $kx0)}] [expr {max($by0, $ky0)}] [expr {min($bx1, $kx1)}] [expr {min($by1, $ky1)}]]
      if {$layer_name eq $corridor_layer && [inside $clipped [list [lindex $corridor 0] [lindex $pll_box 1] [lindex $corridor 2] [lindex $corridor 3]]]} {
        continue
      }
    }
    lappend stray "$name ($layer_name)"
  }
}
foreach net [$block getNets] {
  if {[$net getName] in {VDDPLL VSSPLL}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $keep_out_layers && [overlaps [rect_of $sbox] $keep_out]} {
        lappend stray "[$net getName] ([[$sbox getTechLayer] getName])"
      }
    }
  }
}
set stray [lsort -unique $stray]
if {$routed_nets == 0} {
  set detail "no other net's shapes; signal nets not routed yet, so their wires are judged after routing"
} else {
  set detail [expr {[llength $stray] ? "wires of: [lrange $stray 0 4]" : "only PLL nets, each in its corridor ($routed_nets nets routed)"}]
}
report "keep-out wires" [expr {[llength $stray] == 0}] $detail

# CLOCK ROOT AND REFERENCE BUFFER
set reach [expr {round($clock_root_reach * $units)}]
set near_box [list [expr {[lindex $keep_out 0] - $reach}] [expr {[lindex $keep_out 1] - $reach}] \
  [expr {[lindex $keep_out 2] + $reach}] [expr {[lindex $keep_out 3] + $reach}]]
set reference_net [[$pll findITerm REF_CLK] getNet]
set reference_driver ""
if {$reference_net ne "NULL"} {
  foreach iterm [$reference_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set reference_driver [$iterm getInst]
    }
  }
}
report "reference buffer" [expr {$reference_driver ne "" && [[$reference_driver getMaster] getName] eq $reference_buffer_cell \
  && [inside [box_of $reference_driver] $near_box] && ![overlaps [box_of $reference_driver] $keep_out]}] \
  [expr {$reference_driver eq "" ? "u_pll/REF_CLK has no driver" : "[$reference_driver getName] within $clock_root_reach um of the keep-out"}]

foreach path {u_core.u_clock_reset.u_core_clock_mux.u_cell u_core.u_clock_reset.u_root_gate.u_cell} {
  set found ""
  set pattern "^[string map {. {[./]}} $path]\$"
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set found $inst
    }
  }
  report "clock root $path" [expr {$found ne "" && [inside [box_of $found] $near_box] && ![overlaps [box_of $found] $keep_out]}] \
    [expr {$found eq "" ? "not found" : "within $clock_root_reach um of the keep-out"}]
}

# PADS
array set supply_kind {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach side {west north east south} {
  set pads_on($side) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set pad_net [expr {[$inst findITerm pad] eq "NULL" ? "NULL" : [[$inst findITerm pad] getNet]}]
  if {[info exists supply_kind([$master getName])]} {
    set entry $supply_kind([$master getName])
  } elseif {$pad_net ne "NULL" && [llength [$pad_net getBTerms]]} {
    set entry [[lindex [$pad_net getBTerms] 0] getName]
    if {[$master getName] eq "sg13g2_IOPadAnalog"} {
      set entry [$pad_net getName]
    }
  } else {
    set entry "?[$inst getName]"
  }
  lassign [box_of $inst] px0 py0 px1 py1
  set cx [expr {($px0 + $px1) / 2}]
  set cy [expr {($py0 + $py1) / 2}]
  if {$py1 <= [lindex $core_box 1]} {
    lappend pads_on(south) [list $cx $entry]
  } elseif {$py0 >= [lindex $core_box 3]} {
    lappend pads_on(north) [list $cx $entry]
  } elseif {$cx < [lindex $core_box 0]} {
    lappend pads_on(west) [list $cy $entry]
  } else {
    lappend pads_on(east) [list $cy $entry]
  }
}
foreach side {west north east south} {
  set order {}
  foreach pair [lsort -integer -index 0 $pads_on($side)] {
    lappend order [lindex $pair 1]
  }
  set plan [string map {"\n" " "} [string trim $pad_plan($side)]]
  set plan [regexp -all -inline {\S+} $plan]
  set mismatch ""
  for {set index 0} {$index < max([llength $plan], [llength $order])} {incr index} {
    if {[lindex $plan $index] ne [lindex $order $index]} {
      set mismatch "position $index holds [lindex $order $index], plan says [lindex $plan $index]"
      break
    }
  }
  report "pads $side" [expr {$mismatch eq ""}] [expr {$mismatch eq "" ? "[llength $order] pads in plan order" : $mismatch}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [box_of $inst]
  if {[$inst getOrient] ni $allowed_macro_orients} {
    lappend problems "[$inst getName] turned [$inst getOrient]"
  }
  if {![inside $box $core_box]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] not fixed"
  }
}
report "macro orientation and position" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] {, }] : "[llength $macros] macros in the core, each R0, MX, MY or R180"}]

set channel [expr {round($macro_channel * $units)}]
set problems {}
foreach inst $macros {
  foreach other $macros {
    if {[$inst getId] >= [$other getId]} {
      continue
    }
    lassign [box_of $inst] ax0 ay0 ax1 ay1
    lassign [box_of $other] bx0 by0 bx1 by1
    if {[overlaps [box_of $inst] [box_of $other]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    } elseif {$ax0 < $bx1 && $bx0 < $ax1 && max($by0 - $ay1, $ay0 - $by1) < $channel} {
      lappend problems "[$inst getName] and [$other getName] [um [expr {max($by0 - $ay1, $ay0 - $by1)}]] um apart"
    } elseif {$ay0 < $by1 && $by0 < $ay1 && max($bx0 - $ax1, $ax0 - $bx1) < $channel} {
      lappend problems "[$inst getName] and [$other getName] [um [expr {max($bx0 - $ax1, $ax0 - $bx1)}]] um apart"
    }
  }
}
report "macro channels" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] {, }] : "no overlap, at least $macro_channel um between neighbours"}]

# ROUTING LAYERS
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set metal5_level [[$tech findLayer Metal5] getRoutingLevel]
set stored_level [$block getMaxRoutingLayer]
report "routing layers" [expr {$top_level == $metal5_level && $stored_level == $metal5_level}] \
  "flow setting $max_routing_layer, database top level $stored_level, Metal5 is level $metal5_level"

# SCAN
# A scan flop is any flop with scan data and enable pins, so resized scan flops count too.
set plain {}
set scan_flops 0
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open_scan_inputs
    }
  } elseif {[$master getName] ni $non_scan_sequential_cells} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
report "scan flops" [expr {[llength $plain] == 0 && $scan_flops > 0}] [expr {[llength $plain] ? "not scan: [lrange $plain 0 3]" : \
  "$scan_flops flops, all scan flops; $open_scan_inputs scan inputs open, as allowed until the chains are stitched"}]

# DECAP CELLS
# A database from the decap stage on holds exactly the cells of that stage's report, each locked where the report puts
# it, and the report must reach the target. Without a report the database must hold none.
set decaps {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    dict set decaps [$inst getName] $inst
  }
}
set problems {}
if {![info exists ::env(DECAP_REPORT)] || $::env(DECAP_REPORT) eq ""} {
  if {[dict size $decaps]} {
    lappend problems "[dict size $decaps] decap cells, but no decap report given"
  }
  set detail "none, and no decap report given"
} elseif {![file exists $::env(DECAP_REPORT)]} {
  lappend problems "report $::env(DECAP_REPORT) not found"
} else {
  set planned {}
  set listed 0
  set capacitance 0.0
  set file [open $::env(DECAP_REPORT)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^cell (\S+) (sg13g2_decap_[48]) (-?\d+) (-?\d+) (\S+)$} $line -> name master_name x y orient]} {
      dict set planned $name [list $master_name $x $y $orient]
      set capacitance [expr {$capacitance + $decap_capacitance($master_name)}]
    } elseif {[regexp {^total +\d+ +[\d.]+ +(\d+) +(\d+) } $line -> eights fours]} {
      set listed [expr {$eights + $fours}]
    } elseif {$line ne "" && ![regexp {^(target |region |(clock|sram|sorter) +\d)} $line]} {
      lappend problems "unparsed report line: $line"
    }
  }
  close $file
  if {[dict size $planned] == 0 || [dict size $planned] != $listed} {
    lappend problems "report lists [dict size $planned] cells against a total of $listed"
  }
  if {$capacitance < $decap_target * 1000.0} {
    lappend problems [format "report holds %.1f pF, target %.1f pF" [expr {$capacitance / 1000}] $decap_target]
  }
  dict for {name entry} $planned {
    lassign $entry master_name x y orient
    if {![dict exists $decaps $name]} {
      lappend problems "$name missing"
      continue
    }
    set inst [dict get $decaps $name]
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master_name || $inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient} {
      lappend problems "$name moved or changed"
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend problems "$name [$inst getPlacementStatus], not LOCKED"
    }
  }
  dict for {name inst} $decaps {
    if {![dict exists $planned $name]} {
      lappend problems "$name not in the report"
    }
  }
  set detail [format "%d cells, %.1f pF against the target of %.1f pF, each locked where the decap stage put it" \
    [dict size $planned] [expr {$capacitance / 1000}] $decap_target]
}
if {[llength $problems] > 4} {
  set problems [concat [lrange $problems 0 3] [list "[expr {[llength $problems] - 4}] more"]]
}
report "decap cells" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {, }] : $detail}]

# PLL SUPPLY
set problems {}
foreach net_name {VDDPLL VSSPLL} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend problems "$net_name missing"
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "COVER"} {
      lappend members [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[lsort $members] ne [lsort [list clkmul_pll/$net_name sg13g2_IOPadAnalog/pad]]} {
    lappend problems "$net_name joins $members"
  }
  if {[llength [$net getSWires]] == 0} {
    lappend problems "$net_name has no wires"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      foreach other_name {VDD VSS IOVDD IOVSS VDDPLL VSSPLL} {
        set other [$block findNet $other_name]
        if {$other eq "NULL" || $other eq $net} {
          continue
        }
        foreach other_swire [$other getSWires] {
          foreach other_box [$other_swire getWires] {
            if {![$other_box isVia] && [$other_box getTechLayer] eq $layer && [overlaps [rect_of $sbox] [rect_of $other_box]]} {
              lappend problems "$net_name touches $other_name on [$layer getName]"
            }
          }
        }
      }
    }
  }
}
set problems [lsort -unique $problems]
report "PLL supply" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {, }] : "VDDPLL and VSSPLL join only the PLL and their pads, on wires of their own"}]

# TOPMETAL2 SPACING
# Kit rule TM2.bR: a line wider than 5 um keeps 5 um from a parallel line running beside it for more than 50 um.
set wide_limit [expr {round(5.0 * $units)}]
set run_limit [expr {round(50.0 * $units)}]
set boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$net getName] [rect_of $sbox]]
      }
    }
  }
}
set problems {}
foreach first $boxes {
  lassign $first first_net first_box
  lassign $first_box ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide_limit} {
    continue
  }
  foreach second $boxes {
    lassign $second second_net second_box
    if {$second_box eq $first_box} {
      continue
    }
    lassign $second_box bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($run_x > $run_limit && $gap_y > 0 && $gap_y < $wide_limit) || ($run_y > $run_limit && $gap_x > 0 && $gap_x < $wide_limit)} {
      lappend problems "$first_net at ([um $ax0], [um $ay0]) and $second_net"
    }
  }
}
report "TopMetal2 wide spacing" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] {, }] : "[llength $boxes] supply shapes, none closer than 5 um beside a wide line"}]

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
