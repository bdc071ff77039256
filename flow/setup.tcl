source [file dirname [info script]]/settings.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set build $::env(BUILD)

set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# The Python that the Makefile runs ($(PYTHON)): the kit's KLayout module comes with $PYTHON_EXE.
proc python_command {} {
  return [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
}

proc read_kit_liberty {} {
  global platform sram_views sram_cells
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach sram $sram_cells {
    read_liberty $sram_views/lib/${sram}_slow_1p08V_125C.lib
  }
  read_liberty $::env(PLL_LIB)
}

# Slow and fast corners together, for repair of setup at the first and hold at both. The SRAMs' fast view is at
# -55 C, the nearest the kit ships to the -40 C corner.
proc read_kit_corners {} {
  global platform sram_views sram_cells
  define_corners slow fast
  set views [file dirname $::env(PLL_LIB)]
  foreach {corner stdcell io sram pll} {
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C
  } {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty -corner $corner $platform/lib/sg13g2_io_$io.lib
    foreach cell $sram_cells {
      read_liberty -corner $corner $sram_views/lib/${cell}_$sram.lib
    }
    read_liberty -corner $corner $views/clkmul_pll_$pll.lib
  }
}

proc set_route_layer_adjustments {} {
  global route_layer_adjustments
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Cells that repair and the tree builder must not use.
proc set_flow_dont_use {} {
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_* sg13g2_tiehi sg13g2_tielo sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq* sg13g2_sdf*
    sg13g2_df*}
}

# A constraint that matches nothing only warns in OpenSTA, so every warning while reading stops the flow.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    fail "constraints $sdc not found"
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $messages]} {
    fail "constraints $sdc do not read cleanly"
  }
}

# Until the chains are stitched, the scan data and enable pins of the scan flops float and show as unconstrained.
# As many unconstrained endpoints as there are such open pins are let through; any other, and any unclocked
# register, stops the flow.
proc check_constraints {} {
  set open_scan_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin_name {SCD SCE} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [[$inst getMaster] isSequential] && [$iterm getNet] eq "NULL"} {
        incr open_scan_pins
      }
    }
  }

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set messages [utl::teeStringEnd]
  set unconstrained 0
  set problems 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
      set unconstrained $count
    } elseif {[regexp {^Warning} $line]} {
      puts "check_setup: $line"
      incr problems
    } elseif {![regexp {/SC[DE]$} [string trim $line]] && [string trim $line] ne ""} {
      puts "check_setup: [string trim $line]"
    }
  }
  puts "check_setup: $open_scan_pins open scan inputs allowed before chain stitching"
  if {$unconstrained > $open_scan_pins} {
    incr problems [expr {$unconstrained - $open_scan_pins}]
  }
  if {$problems} {
    fail "check_setup found $problems problems"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  return $macros
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routed wires extracted with the platform's rules at nominal, then the slow and fast corners with 12% more and less
# capacitance and nominal resistance, as sign-off scales them. Scaling resistance too (11% on run route-11) made the
# fast corner's clock wires 0.10 ns faster than sign-off's and hid a hold miss at an SRAM data input (runs/hold.rst).
proc extract_corners {dir} {
  global platform
  file mkdir $dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $dir/typ.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $dir/slow.spef

  # Each adjust_rc scales the extracted values, not the last adjustment, so the fast factor is given as is.
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $dir/fast.spef
}

# The kit's LEF gives the decap cells the filler class, so remove_fillers would take them out with the fill. Only
# the plain fill cells are removed here, and the decap cells stay where the decap stage locked them.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc remove_fill_cells {} {
  global fill_masters
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed fill cells removed"
}

# global_connect passes over dont_touch cells, so the spare gates and their tie cells kept their VDD and VSS pins on no
# net (1,248 pins in sign-off's grid check, run route-17), although they sit on the rails. The mark is lifted for the
# call and put back. The spares stage connects them as it places them, and the final stage again.
proc global_connect_kept {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch false
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch true
  }
  puts "supply: global_connect over [llength $kept] dont_touch cells"
}

# Antenna repair places its diodes itself, and with the bank pin rows' regions in place it failed to place 18 of 45
# diodes (DPL-0036), even with the regions made inclusive. The regions are taken out while it runs and put back with
# their members, and the diodes that it put in a bank's pin rows then join that bank's group. The count of diodes
# added is returned, since repair_antennas itself returned true after finding no violation, and each such round cost
# the ECO route another detailed route (route-21).
proc antenna_diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Design repair with every antenna diode off its net, put back after it. Sign-off judges slew and capacitance, and
# counts a diode as capacitance but not as fanout, while design repair counts it against the kit's fanout limit of 8
# and splits the net. The ECO stages add all their diodes after the extraction that they read, so no extracted net
# loses a pin. With the placement estimate set in the session (an earlier form of flow/eco_hold.tcl), the resizer
# stopped with EST-0104 (inconsistent parasitics state) on the nets that the diodes left (run route-26); both callers
# now time on the extraction, as read, when they call it.
proc repair_design_without_diodes {args} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set iterm [$inst findITerm A]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend diodes [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  repair_design {*}$args
  foreach entry $diodes {
    lassign $entry iterm net
    $iterm connect $net
  }
  puts "repair: design repair with [llength $diodes] antenna diodes off their nets"
}

proc repair_antennas_in_rows {args} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    if {![regexp {^bank_pins_} [$region getName]]} {
      continue
    }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members $inst
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] $boxes $members]
    odb::dbRegion_destroy $region
  }
  set diodes_before [antenna_diode_count]
  repair_antennas {*}$args
  set repaired [expr {[antenna_diode_count] - $diodes_before}]
  foreach entry $saved {
    lassign $entry name boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  claim_bank_pin_cells
  return $repaired
}

# ROUTE SNAPSHOT
# Each cell's master, place and orientation and each net's pins, written as Tcl that sets cells_before and
# nets_before.
proc route_snapshot {} {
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

proc write_route_snapshot {file} {
  lassign [route_snapshot] cells nets
  set out [open $file w]
  puts $out [list set cells_before $cells]
  puts $out [list set nets_before $nets]
  close $out
  puts "snapshot: [dict size $cells] cells and [dict size $nets] nets written to $file"
}

# BANK PIN ROWS
# The rows along a bank's pins, between its halo and the channel's blockage, on the row grid.
proc bank_pin_rows {bank} {
  global macro_halo bank_pin_rows
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set top [expr {[[$bank getBBox] yMin] - [dbu $macro_halo]}]
  set top [expr {$core_y0 + (($top - $core_y0) / $row_height) * $row_height}]
  return [list [[$bank getBBox] xMin] [expr {$top - $bank_pin_rows * $row_height}] [[$bank getBBox] xMax] $top]
}

# The exclusive region along each bank's pins (flow/global_place.tcl) takes the bank's own capture registers and clock
# gate, and then every tie cell, clock cell, bus buffer (flow/route_repair.tcl) and antenna diode whose loads are all
# members of the group or the bank itself. Called before each legalization that follows new cells, so that those cells stay at the pins and every
# other cell is kept out.
proc claim_bank_pin_cells {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank\\?\[(\d+)\\?\]\.u_ram\.u_sram$} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set groups {}
  foreach region [$block getRegions] {
    if {![regexp {^bank_pins_(\d+)$} [$region getName] -> index]} {
      continue
    }
    if {![dict exists $banks $index] || [llength [$region getGroups]] != 1} {
      fail "region [$region getName] has no bank or no single group"
    }
    dict set groups $index [lindex [$region getGroups] 0]
  }
  if {[dict size $groups] != 8} {
    fail "expected eight bank pin regions, found [dict size $groups]"
  }

  set claimed 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[regexp {u_bank\\?\[(\d+)\\?\]\.u_ram\.} [$inst getName] -> index] && [dict exists $groups $index]} {
      [dict get $groups $index] addInst $inst
      incr claimed
      continue
    }
    set name [$master getName]
    if {[string match sg13g2_tie* $name] || [string match sg13g2_antennanp $name] || [string match bank_bus_* [$inst getName]]} {
      lappend candidates $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend candidates $inst
        break
      }
    }
  }

  # An antenna diode that the repair put in a bank's pin rows joins that bank's group.
  set remaining {}
  foreach inst $candidates {
    set owner ""
    if {[string match sg13g2_antennanp [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      foreach region [$block getRegions] {
        if {![regexp {^bank_pins_(\d+)$} [$region getName] -> index]} {
          continue
        }
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set owner $index
          }
        }
      }
    }
    if {$owner ne ""} {
      [dict get $groups $owner] addInst $inst
      incr claimed
    } else {
      lappend remaining $inst
    }
  }
  set candidates $remaining

  # Clock leaves come first and bring the buffers above them, so the search repeats until nothing changes.
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      set owner ""
      set others 0
      set diode [string match sg13g2_antennanp [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || (!$diode && ![$iterm isOutputSignal])} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ($diode && [$other isOutputSignal])} {
            continue
          }
          set index ""
          dict for {bank_index bank} $banks {
            if {$other_inst eq $bank} {
              set index $bank_index
            }
          }
          if {$index eq "" && [set group [$other_inst getGroup]] ne "NULL" && [regexp {^bank_pins_(\d+)$} [$group getName] -> group_index]} {
            set index $group_index
          }
          if {$index eq "" || ($owner ne "" && $owner ne $index)} {
            incr others
          } else {
            set owner $index
          }
        }
        incr others [llength [$net getBTerms]]
      }
      if {$owner ne "" && ($others == 0 || $diode)} {
        [dict get $groups $owner] addInst $inst
        incr claimed
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  set members 0
  dict for {index group} $groups {
    incr members [llength [$group getInsts]]
  }
  puts "bank pin rows: $claimed cells claimed, $members in the eight groups"
}
