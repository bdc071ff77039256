source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY CONNECTIONS
global_connect

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set pll [$block findInst u_pll]
foreach net_name {VDDPLL VSSPLL} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "net $net_name is missing"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "COVER"} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins] != 2 || "u_pll/$net_name" ni $pins} {
    fail "$net_name joins [join $pins {, }], not only the PLL and its pad"
  }
}

# PLL SUPPLY
# VDDPLL and VSSPLL belong to no pdngen domain, so each is drawn from its analog pad to its PLL pin here.
proc via_array {swire rule_name rect} {
  set block [ord::get_db_block]
  set rule [[ord::get_db_tech] findViaGenerateRule $rule_name]
  foreach index {0 1 2} {
    set layer_rule [$rule getViaLayerRule $index]
    set layer [$layer_rule getLayer]
    switch [$layer getType] {
      CUT {
        set cut_layer $layer
        set cut_box [$layer_rule getRect]
        set cut_size [$cut_box dx]
        set cut_pitch [lindex [$layer_rule getSpacing] 0]
      }
      default {
        lappend metal_layers $layer
        lappend enclosures [lindex [$layer_rule getEnclosure] 0]
      }
    }
  }
  lassign $rect x0 y0 x1 y1
  set margin [tcl::mathfunc::max {*}$enclosures]
  set columns [expr {max(1, (($x1 - $x0) - 2 * $margin - $cut_size) / $cut_pitch + 1)}]
  set rows [expr {max(1, (($y1 - $y0) - 2 * $margin - $cut_size) / $cut_pitch + 1)}]

  set params [odb::dbViaParams]
  $params setBottomLayer [lindex $metal_layers 0]
  $params setCutLayer $cut_layer
  $params setTopLayer [lindex $metal_layers 1]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setXBottomEnclosure [lindex $enclosures 0]
  $params setYBottomEnclosure [lindex $enclosures 0]
  $params setXTopEnclosure [lindex $enclosures 1]
  $params setYTopEnclosure [lindex $enclosures 1]
  $params setNumCutRows $rows
  $params setNumCutCols $columns

  set via [odb::dbVia_create $block [format "pll_supply_%s_%dx%d" $rule_name $columns $rows]]
  if {$via eq "NULL"} {
    set via [$block findVia [format "pll_supply_%s_%dx%d" $rule_name $columns $rows]]
  } else {
    $via setViaGenerateRule $rule
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Each route climbs to TopMetal1 at its pad, runs north to a jog below the PLL, crosses on TopMetal2 to the pin's
# column and runs over the PLL on TopMetal2, which the PLL leaves free, down onto the pin. The supply whose pin lies
# farther from its pad turns lower, so the two routes never cross.
set width [dbu $pll_supply_width]
set jog_width [dbu $pll_supply_jog_width]
set routes {}
foreach net_name {VDDPLL VSSPLL} {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad [$iterm getInst]
    }
  }
  if {[$pad getOrient] ne "R0"} {
    fail "the $net_name pad is not on the south side"
  }
  set pin [$pll findITerm $net_name]
  set pin_layer ""
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_layer [[$box getTechLayer] getName]
    }
  }
  if {$pin_layer ni {TopMetal1 TopMetal2}} {
    fail "PLL pin $net_name is on $pin_layer, not on top metal"
  }
  set pad_box [$pad getBBox]
  set pin_box [$pin getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lappend routes [list $net_name $pad_x [$pad_box yMax] $pin_x $pin_box $pin_layer]
}
set routes [lsort -integer -index 3 $routes]
if {[lsort -integer -index 1 $routes] ne $routes} {
  fail "the PLL supply pads are not in the order of the PLL supply pins"
}
if {[lindex $routes 0 3] < [lindex $routes 0 1]} {
  set routes [lreverse $routes]
}

set jog_y [expr {[[$pll getBBox] yMin] - [llength $routes] * 2 * $jog_width}]
foreach route [lreverse $routes] {
  lassign $route net_name pad_x pad_top pin_x pin_box pin_layer
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set x0 [expr {$pad_x - $width / 2}]
  set x1 [expr {$x0 + $width}]
  set column_x0 [expr {$pin_x - $width / 2}]
  set column_x1 [expr {$column_x0 + $width}]
  set jog_y0 $jog_y
  set jog_y1 [expr {$jog_y + $jog_width}]

  # Pad pin up to TopMetal1, in the gap between the pad ring and the core ring
  set stack_y0 [expr {$pad_top + [dbu 1]}]
  set stack_y1 [expr {$pad_top + [dbu 12]}]
  odb::dbSBox_create $swire [$tech findLayer Metal3] $x0 [expr {$pad_top - [dbu 0.29]}] $x1 $stack_y1 STRIPE
  foreach layer_name {Metal4 Metal5} {
    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $stack_y0 $x1 $stack_y1 STRIPE
  }
  foreach rule_name {via3Array via4Array viagen56} {
    via_array $swire $rule_name [list $x0 $stack_y0 $x1 $stack_y1]
  }

  # North on TopMetal1, across on TopMetal2, north again over the PLL on TopMetal2
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $stack_y0 $x1 $jog_y1 STRIPE
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {min($x0, $column_x0)}] $jog_y0 [expr {max($x1, $column_x1)}] $jog_y1 STRIPE
  via_array $swire viagen67 [list $x0 $jog_y0 $x1 $jog_y1]
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] $column_x0 $jog_y0 $column_x1 [$pin_box yMax] STRIPE
  if {$pin_layer eq "TopMetal1"} {
    via_array $swire viagen67 [list [expr {max($column_x0, [$pin_box xMin])}] [$pin_box yMin] \
      [expr {min($column_x1, [$pin_box xMax])}] [$pin_box yMax]]
  }
  set jog_y [expr {$jog_y + 2 * $jog_width}]
}

# Core straps keep off the PLL and its supply routes, so the PLL sees no core supply above it.
set strap_fence {}
foreach layer_name {TopMetal1 TopMetal2} {
  lappend strap_fence [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {[[$pll getBBox] xMin] - [dbu $pll_keep_out]}] [expr {[[$pll getBBox] yMin] - [dbu $pll_keep_out]}] \
    [expr {[[$pll getBBox] xMax] + [dbu $pll_keep_out]}] [expr {[[$pll getBBox] yMax] + [dbu $pll_keep_out]}]]
}

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 stripes cross them and reach up to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $sram_cells -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
  -offset [expr {$sram_stripe_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
foreach obstruction $strap_fence {
  odb::dbObstruction_destroy $obstruction
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $build/pdn.odb
