set odb $::env(DROP_ODB)
set activity $::env(DROP_ACTIVITY)
set netlist $::env(DROP_NETLIST)
set spef $::env(DROP_SPEF)
set sdc $::env(DROP_SDC)
set tech_lef $::env(DROP_TECH_LEF)
set out $::env(DROP_DIR)
set vcd $activity/load.vcd
set scope vcs_tb/dut
set supply 1.20
set limit_percent 3.0
set power_tolerance 0.005
set failures 0

proc cannot_run {message} {
  puts "FAIL core drop: cannot run: $message"
  exit 1
}

proc report {passed item detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
  incr failures [expr {!$passed}]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
# The activity is the load window that check-idle-power dumped from the final netlist.
foreach file [list $odb $netlist $spef $sdc $tech_lef $vcd $activity/design.v $activity/windows.txt $activity/load.power \
    $::env(DROP_PLL_LIB)] {
  if {![file exists $file] || [file size $file] == 0} {
    cannot_run "$file is missing"
  }
}
if {[read_file $netlist] ne [read_file $activity/design.v]} {
  cannot_run "$vcd was simulated on another netlist than $netlist"
}

foreach line [split [string trim [read_file $activity/windows.txt]] "\n"] {
  lassign $line name value
  set window($name) $value
}
foreach name {load_start_ns load_end_ns} {
  if {![info exists window($name)] || ![string is double -strict $window($name)]} {
    cannot_run "no $name in $activity/windows.txt"
  }
}
set channel [open $vcd]
set first ""
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} {
    set first [string range $line 1 end]
    break
  }
}
close $channel
if {![string is wide -strict $first] || $first != round($window(load_start_ns) * 1000)} {
  cannot_run "$vcd starts at '$first' ps, not at the load window's start ($window(load_start_ns) ns)"
}

lassign [read_file $activity/load.power] name load_milliwatts
if {$name ne "load" || ![string is double -strict $load_milliwatts]} {
  cannot_run "no load figure in $activity/load.power"
}
file mkdir $out
set_thread_count $::env(THREADS)

# DESIGN AND TYPICAL LIBRARIES
# The pad cells get no Liberty view, so the power analysis gives them no current. Their figure in OpenSTA is one
# number per cell, mostly the output drivers' 10 pF loads on iovdd, and would otherwise be charged to vdd.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_liberty $::env(DROP_PLL_LIB)
set clock_tree_built 1
read_sdc $sdc
read_spef $spef

# ACTIVITY
utl::teeStringBegin
read_vcd -scope $scope $vcd
set messages [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $messages -> vcd_pins] || $vcd_pins == 0} {
  cannot_run "no pin activity read from $vcd"
}

# A clock that the window shows stopped is deleted, as check-idle-power does, so its loads take their VCD activity.
foreach {line clock} [regexp -all -inline {clock (\S+) pin \S+ has no vcd transitions} $messages] {
  delete_clock [get_clocks $clock]
  puts "clock $clock is stopped in the load window and is deleted for the power analysis"
}

# CURRENT
set master_type [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_type [$master getName] [$master getType]
  }
}
set scene [sta::cmd_scene]
array set group_power {cells 0.0 sram 0.0 pll 0.0}
array set group_count {cells 0 sram 0 pll 0 pads 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $master_type $master]} {
    cannot_run "no master $master in the database for [get_full_name $cell]"
  }
  set type [dict get $master_type $master]
  if {[string match PAD* $type]} {
    incr group_count(pads)
    continue
  } elseif {[string match CORE* $type]} {
    set group cells
  } elseif {$master eq "clkmul_pll"} {
    set group pll
  } elseif {$type eq "BLOCK"} {
    set group sram
  } else {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set group_power($group) [expr {$group_power($group) + $total}]
  incr group_count($group)
}
set cells_milliwatts [expr {$group_power(cells) * 1e3}]
set sram_milliwatts [expr {$group_power(sram) * 1e3}]
set core_milliwatts [expr {$cells_milliwatts + $sram_milliwatts}]
puts [format "power, load window, typical corner: standard cells %.3f mW (%d), SRAMs %.3f mW (%d), on VDD %.3f mW (%.2f mA)" \
  $cells_milliwatts $group_count(cells) $sram_milliwatts $group_count(sram) $core_milliwatts \
  [expr {$core_milliwatts / $supply}]]
puts [format "not on VDD: PLL %.3f mW (VDDPLL), %d pad cells (no current)" [expr {$group_power(pll) * 1e3}] \
  $group_count(pads)]
if {$group_count(cells) == 0 || $group_count(sram) == 0} {
  cannot_run "no standard cells or no SRAMs found"
}
if {abs($cells_milliwatts - $load_milliwatts) > $power_tolerance * $load_milliwatts} {
  cannot_run [format "standard-cell power %.3f mW differs from check-idle-power's load figure %.3f mW" \
    $cells_milliwatts $load_milliwatts]
}

# RESISTANCE
# The flow's set_layer_rc leaves signal-wire fits in the database's layer resistances, so the technology LEF's sheet
# and cut resistances are put back for the grid.
set layer_name ""
set restored {}
foreach line [split [read_file $tech_lef] "\n"] {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} {
    set layer_type ""
  } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+(\w+)} $line -> layer_type]} {
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)} $line -> per_square value]} {
    if {($layer_type eq "ROUTING" && $per_square ne "") || ($layer_type eq "CUT" && $per_square eq "")} {
      [[ord::get_db_tech] findLayer $layer_name] setResistance $value
      lappend restored "$layer_name $value"
    }
  } elseif {$layer_name ne "" && [regexp "^\\s*END\\s+$layer_name\\s*$" $line]} {
    set layer_name ""
  }
}
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {[lsearch -glob $restored "$name *"] < 0} {
    cannot_run "no resistance for $name in $tech_lef"
  }
}
puts "resistance from the technology LEF (ohm per square or per cut): [join $restored {, }]"

# FEEDS
# Each net is fed at its supply pads' core-side pin shapes, the ones in the half of the pad nearer the core, and
# nowhere else. The pin markers of the bond pads are taken out, since the solver would feed from them.
set orient_matrix {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0} MY {-1 0 0 1} MX {1 0 0 -1}
  MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}}

proc place_rect {matrix x0 y0 x1 y1} {
  lassign $matrix a b c d
  set xs [list [expr {$a * $x0 + $b * $y0}] [expr {$a * $x1 + $b * $y1}]]
  set ys [list [expr {$c * $x0 + $d * $y0}] [expr {$c * $x1 + $d * $y1}]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc pad_feeds {net_name master_name pin_name} {
  global orient_matrix
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set core [$block getCoreArea]
  set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set feeds {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master_name || [[$iterm getMTerm] getName] ne $pin_name} {
      continue
    }
    set box [$inst getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set master [$inst getMaster]
    set matrix [dict get $orient_matrix [$inst getOrient]]
    lassign [place_rect $matrix 0 0 [$master getWidth] [$master getHeight]] master_x0 master_y0
    set dx [expr {[$box xMin] - $master_x0}]
    set dy [expr {[$box yMin] - $master_y0}]
    set bpin [odb::dbBPin_create $bterm]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lassign [place_rect $matrix [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x0 y0 x1 y1
        set rect [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
        lassign $rect x0 y0 x1 y1
        if {hypot(($x0 + $x1) / 2.0 - $core_x, ($y0 + $y1) / 2.0 - $core_y) < hypot($pad_x - $core_x, $pad_y - $core_y)} {
          set layer [$geometry getTechLayer]
          odb::dbBox_create $bpin $layer {*}$rect
          lappend shapes [$layer getName]
        }
      }
    }
    $bpin setPlacementStatus FIRM
    if {$shapes eq ""} {
      cannot_run "[$inst getName]/$pin_name has no pin shape on the core side"
    }
    lappend feeds [list [$inst getName] $pad_x $pad_y [lsort -unique $shapes]]
  }
  return $feeds
}

# SOLVE
# The currents are the instances' power over 1.20 V on both nets, so VDD is given its voltage ahead of VSS.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit_volts [expr {$supply * $limit_percent / 100}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net_name master_name pin_name} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set feeds [pad_feeds $net_name $master_name $pin_name]
  if {$feeds eq ""} {
    cannot_run "no $master_name pad on $net_name"
  }
  foreach feed $feeds {
    lassign $feed name x y layers
    puts [format "%s: feed %s/%s at (%.1f, %.1f) on %s" $net_name $name $pin_name [expr {$x / $units}] \
      [expr {$y / $units}] [join $layers {, }]]
  }

  set voltage_file $out/[string tolower $net_name]_voltage.csv
  file delete $voltage_file
  set start [clock seconds]
  utl::teeStringBegin
  analyze_power_grid -net $net_name -voltage_file $voltage_file -error_file $out/[string tolower $net_name]_errors.rpt
  set messages [utl::teeStringEnd]
  if {[regexp {PSM-007[123]} $messages]} {
    cannot_run "the solver placed sources of its own on $net_name instead of the pad feeds"
  }
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $messages -> solver_worst]
      || ![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $messages -> solver_power]} {
    cannot_run "no result from the solver for $net_name"
  }
  # The solver prints its total to three figures (3.75e-02 W), so the match allows half a unit of its last figure
  # on top of 0.1%: on run route-18, 37.545 mW printed as 37.5.
  set printed_digits [expr {[regexp {^[-+]?[0-9]+\.([0-9]+)} $solver_power -> fraction] ? [string length $fraction] : 0}]
  set printed_exponent [expr {[regexp {[eE]([-+]?[0-9]+)$} $solver_power -> exponent] ? [scan $exponent %d] : 0}]
  set printed_half_unit [expr {0.5 * pow(10, $printed_exponent - $printed_digits) * 1e3}]
  if {abs($solver_power * 1e3 - $core_milliwatts) > 0.001 * $core_milliwatts + $printed_half_unit} {
    cannot_run [format "the solver took %.3f mW on %s, not the %.3f mW of its cells and SRAMs" \
      [expr {$solver_power * 1e3}] $net_name $core_milliwatts]
  }

  # Worst instance pin, overall and in each group, from the solver's voltage at every instance terminal
  set worst -1.0
  set count 0
  array set group_worst {rows 0.0 sram 0.0 pads 0.0}
  set channel [open $voltage_file]
  gets $channel header
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $supply - $voltage}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $terminal $layer $x $y]
    }
    set type [[[$block findInst $inst] getMaster] getType]
    set group [expr {[string match CORE* $type] ? "rows" : $type eq "BLOCK" ? "sram" : "pads"}]
    set group_worst($group) [expr {max($group_worst($group), $drop)}]
  }
  close $channel
  if {$count == 0} {
    cannot_run "no instance voltages in $voltage_file"
  }
  lassign $where inst terminal layer x y
  puts [format "%s: %d instance pins solved in %d s, solver's worst node %.3f mV, worst pin %s/%s on %s at (%.1f, %.1f)" \
    $net_name $count [expr {[clock seconds] - $start}] [expr {$solver_worst * 1e3}] $inst $terminal $layer $x $y]

  puts [format "%s: worst pin drop in the pad ring %.3f mV, at the SRAMs %.3f mV, in the standard-cell rows %.3f mV" \
    $net_name [expr {$group_worst(pads) * 1e3}] [expr {$group_worst(sram) * 1e3}] [expr {$group_worst(rows) * 1e3}]]
  set worst [expr {max($worst, $solver_worst)}]
  set percent [expr {100 * $worst / $supply}]
  report [expr {$worst <= $limit_volts}] "$net_name drop" [format \
    "worst %.2f mV (%.3f%% of %.2f V) at (%.1f, %.1f) on %s, %s/%s, fed at %d pads, limit %.0f%% (%.0f mV)" \
    [expr {$worst * 1e3}] $percent $supply $x $y $layer $inst $terminal [llength $feeds] $limit_percent \
    [expr {$limit_volts * 1e3}]]
}

puts "core drop: $failures failed"
exit [expr {$failures ? 1 : 0}]
