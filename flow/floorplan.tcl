source [file dirname [info script]]/setup.tcl

# VIEWS AND NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $sram_cells {
  read_lef $sram_views/lef/$sram.lef
}
read_lef $::env(PLL_LEF)
read_kit_liberty
read_verilog $::env(NETLIST)
link_design vcs_chip
set block [ord::get_db_block]

# DIE, CORE AND TRACKS
# The core edges go onto the site and row grid, so that the rows fill the core exactly.
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_x [microns [$site getWidth]]
set site_y [microns [$site getHeight]]
set grid_x0 [expr {ceil($core_margin / $site_x) * $site_x}]
set grid_y0 [expr {ceil($core_margin / $site_y) * $site_y}]
set grid_x1 [expr {$grid_x0 + floor(($die_size - $core_margin - $grid_x0) / $site_x) * $site_x}]
set grid_y1 [expr {$grid_y0 + floor(($die_size - $core_margin - $grid_y0) / $site_y) * $site_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_size $die_size] -core_area [list $grid_x0 $grid_y0 $grid_x1 $grid_y1]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# The platform's tracks miss the cell grid, so Metal1 to Metal5 follow the site and row pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
set io_offset [expr {$seal_ring_room + $bond_pad_room}]
make_fake_io_site -name IOLibSite -width 1 -height $io_cell_length
make_fake_io_site -name IOLibCSite -width $io_cell_length -height $io_cell_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

foreach kind {VDD VSS IOVDD IOVSS} master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  set supply_pads($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply_pads($kind) [$inst getName]
    }
  }
  set supply_pads($kind) [lsort -dictionary $supply_pads($kind)]
}
foreach kind {VDDPLL VSSPLL} {
  set supply_pads($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadAnalog" && [string match -nocase *[string tolower $kind]* [$inst getName]]} {
      lappend supply_pads($kind) [$inst getName]
    }
  }
  if {[llength $supply_pads($kind)] != 1} {
    fail "expected one $kind pad"
  }
  set analog_pad($kind) [lindex $supply_pads($kind) 0]
}

# A signal pad is the one whose pad pin joins the port.
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "pad plan names $port, which is not a port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]] && [[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  fail "port $port reaches no pad"
}

# Pads are spread evenly along each side, in the order of the plan.
proc place_side {side plan} {
  global supply_pads
  foreach row [[ord::get_db_block] getRows] {
    if {[$row getName] eq "IO_[string toupper $side]"} {
      set box [$row getBBox]
    }
  }
  if {$side in {north south}} {
    set start [microns [$box xMin]]
    set length [microns [$box dx]]
  } else {
    set start [microns [$box yMin]]
    set length [microns [$box dy]]
  }
  set pitch [expr {$length / [llength $plan]}]
  set index 0
  foreach entry $plan {
    if {[info exists supply_pads($entry)]} {
      if {[llength $supply_pads($entry)] == 0} {
        fail "pad plan wants more $entry pads than the netlist has"
      }
      set pad [lindex $supply_pads($entry) 0]
      set supply_pads($entry) [lrange $supply_pads($entry) 1 end]
    } else {
      set pad [pad_of_port $entry]
    }
    set master [[[ord::get_db_block] findInst $pad] getMaster]
    set width [microns [$master getWidth]]
    set location [expr {floor($start + $index * $pitch + ($pitch - $width) / 2.0)}]
    place_pad -row IO_[string toupper $side] -location $location $pad
    incr index
  }
}

foreach side {west north east south} {
  place_side $side $pad_plan($side)
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} && ![$inst isPlaced]} {
    fail "pad [$inst getName] is not in the pad plan"
  }
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {^u_pll$} -pin_pattern {^VSSPLL$} -ground
global_connect

# The analog pads' pad pins are signal pins, which global_connect leaves alone.
foreach kind {VDDPLL VSSPLL} {
  [[$block findInst $analog_pad($kind)] findITerm pad] connect [$block findNet $kind]
}

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_filler_cells
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -offset [list 5.0 [expr {-$bond_pad_room}]]
remove_io_rows

# PLL
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  fail "u_pll not found"
}

# The PLL's pins sit on Metal2 tracks of its own origin, so the origin goes onto the die's Metal2 track grid.
set track_pitch [microns [[[ord::get_db_tech] findLayer Metal2] getPitchX]]
set pll_x [expr {ceil(([microns $core_x0] + $pll_offset) / $track_pitch) * $track_pitch}]
set pll_y [expr {[microns $core_y0] + $pll_offset}]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
set pll_box [$pll getBBox]
set keep_out_x0 [expr {[$pll_box xMin] - [dbu $pll_keep_out]}]
set keep_out_y0 [expr {[$pll_box yMin] - [dbu $pll_keep_out]}]
set keep_out_x1 [expr {[$pll_box xMax] + [dbu $pll_keep_out]}]
set keep_out_y1 [expr {[$pll_box yMax] + [dbu $pll_keep_out]}]

# SRAMS
set banks {}
set state_memories {}
set rate_memories {}
foreach inst [macro_instances] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48* { lappend banks [$inst getName] }
    RM_IHPSG13_1P_256x64* { lappend state_memories [$inst getName] }
    RM_IHPSG13_1P_256x32* { lappend rate_memories [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $state_memories] != 1 || [llength $rate_memories] != 1} {
  fail "expected eight banks, one state and one rate memory"
}

# The state and rate memories sit on the south edge east of the keep-out, pins up toward the sorter.
set x [expr {[microns $keep_out_x1] + $pll_route_gap}]
foreach name [concat $state_memories $rate_memories] {
  place_macro -macro_name $name -location [list $x [microns $core_y0]] -orientation MX -exact
  set x [expr {$x + [microns [[[$block findInst $name] getBBox] getDX]] + $macro_channel}]
}

# The banks stack on the west edge from the north edge down to the keep-out, all R0, so that each bank's pins face a
# channel of their own below it. Facing pairs would put about 400 nets in every other channel, more than its
# horizontal tracks on Metal3 and Metal5 can carry.
set stack_height 0.0
foreach name $banks {
  set stack_height [expr {$stack_height + [microns [[[$block findInst $name] getMaster] getHeight]]}]
}
set bank_channel [expr {floor(([microns $core_y1] - [microns $keep_out_y1] - $stack_height) / [llength $banks])}]
if {$bank_channel < $macro_channel} {
  fail "bank channels of $bank_channel um are below $macro_channel um"
}
set y [microns $core_y1]
foreach name [lreverse $banks] {
  set height [microns [[[$block findInst $name] getMaster] getHeight]]
  set y [expr {$y - $height}]
  place_macro -macro_name $name -location [list [microns $core_x0] $y] -orientation R0 -exact
  set y [expr {$y - $bank_channel}]
}
puts "floorplan: bank channels of $bank_channel um"

# BANK CHANNELS
# Each channel under a bank is blocked but for the rows along the bank's pins, which are kept for the cells that
# belong there: the capture registers and their clock gate, and the tie cells, clock leaves and antenna diodes that
# later stages add for that bank. Repair buffers and the read select's gates, which the placer and legalizer had put
# in these rows on every earlier layout, must stay east of the column, so that each bank's nets leave through its own
# channel and no net joins two channels across a bank. The rows are blocked too until global placement has ended,
# since the global placer diverged on an exclusive region there (GPL-0304); flow/global_place.tcl then makes them
# the exclusive region of the bank's group (claim_bank_pin_cells in flow/setup.tcl).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# The lowest channel starts at the keep-out, where the clock root cells sit, so its blockage starts east of them.
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set top [lindex [bank_pin_rows [$block findInst $name]] 1]
  set bottom [expr {[$box yMin] - [dbu $bank_channel]}]
  set west [$box xMin]
  if {$bottom < $keep_out_y1 + [dbu $macro_channel]} {
    set west [expr {$keep_out_x1 + [dbu $clock_root_reach]}]
  }
  odb::dbBlockage_create $block $west $bottom [$box xMax] $top
  odb::dbBlockage_create $block {*}[bank_pin_rows [$block findInst $name]]
}

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# ROWS
# Row pieces narrower than a strap pitch would miss the TopMetal1 straps, so cut_rows drops them.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_out_y0 || [$box yMin] >= $keep_out_y1 || [$box xMax] <= $keep_out_x0 || [$box xMin] >= $keep_out_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  set left_sites [expr {($keep_out_x0 - [$box xMin]) / $site_width}]
  set right_x [expr {[$box xMin] + int(ceil(double($keep_out_x1 - [$box xMin]) / $site_width)) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
  set left_x [$box xMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left_x $origin_y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$strap_pitch + $strap_width}]

# PLL KEEP-OUT
create_blockage -region [list [microns $keep_out_x0] [microns $keep_out_y0] [microns $keep_out_x1] [microns $keep_out_y1]]

# Each PLL signal pin gets a corridor on its own layer, one routing pitch either side of the pin, straight north.
set corridors {}
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set pin_box [$iterm getBBox]
  set pitch [$layer getPitchX]
  lappend corridors [list [$layer getName] [expr {[$pin_box xMin] - $pitch}] [$pin_box yMin] \
    [expr {[$pin_box xMax] + $pitch}] $keep_out_y1 [[$iterm getMTerm] getName]]
}
set corridors [lsort -integer -index 1 $corridors]

foreach layer_name $keep_out_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set x $keep_out_x0
  foreach corridor $corridors {
    lassign $corridor corridor_layer corridor_x0 corridor_y0 corridor_x1 corridor_y1
    if {$corridor_layer ne $layer_name} {
      continue
    }
    if {$corridor_x0 < $x} {
      fail "PLL pin corridors overlap on $layer_name"
    }
    odb::dbObstruction_create $block $layer $x $keep_out_y0 $corridor_x0 $keep_out_y1
    odb::dbObstruction_create $block $layer $corridor_x0 $keep_out_y0 $corridor_x1 $corridor_y0
    set x $corridor_x1
  }
  odb::dbObstruction_create $block $layer $x $keep_out_y0 $keep_out_x1 $keep_out_y1
}

# CLOCK ROOT AND REFERENCE BUFFER
# They sit in a row just north of the keep-out, a few rows up so that the corridor wires can turn toward them.
set rows_above {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_out_y1 && [$box xMin] <= $keep_out_x0 && [$box xMax] >= $keep_out_x1} {
    lappend rows_above [list [$box yMin] $row]
  }
}
set root_row [lindex [lsort -integer -index 0 $rows_above] $root_row_gap 1]
if {$root_row eq ""} {
  fail "no row spans the top of the PLL keep-out"
}
set site_width [[$root_row getSite] getWidth]
set root_y [[$root_row getBBox] yMin]
set root_orient [$root_row getOrient]

proc corridor_x {pin} {
  global corridors
  foreach corridor $corridors {
    if {[lindex $corridor 5] eq $pin} {
      return [expr {([lindex $corridor 1] + [lindex $corridor 3]) / 2}]
    }
  }
  fail "PLL pin $pin has no corridor"
}

proc place_fixed {name x y orient} {
  global site_width core_x0
  set inst [[ord::get_db_block] findInst $name]
  set snapped [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
  $inst setOrient $orient
  $inst setLocation $snapped $y
  $inst setPlacementStatus FIRM
  return [[$inst getBBox] xMax]
}

set reference_net [[$pll findITerm REF_CLK] getNet]
if {$reference_net eq "NULL"} {
  fail "u_pll/REF_CLK is unconnected"
}
# The buffer takes a numbered name, so it is found again as the driver of the PLL pin.
insert_buffer -buffer_cell $reference_buffer_cell -load_pins [get_pins u_pll/REF_CLK] -buffer_name u_pll_reference_buffer \
  -net_name pll_reference_clock
foreach iterm [[[$pll findITerm REF_CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set reference_buffer [[$iterm getInst] getName]
  }
}
place_fixed $reference_buffer [corridor_x REF_CLK] $root_y $root_orient

proc find_inst_by_path {path} {
  set pattern [string map {. {[./]}} $path]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\$" [$inst getName]]} {
      return [$inst getName]
    }
  }
  fail "clock root cell $path not found"
}
set clock_mux [find_inst_by_path u_core.u_clock_reset.u_core_clock_mux.u_cell]
set root_gate [find_inst_by_path u_core.u_clock_reset.u_root_gate.u_cell]
set next_x [place_fixed $clock_mux [corridor_x CLK_OUT] $root_y $root_orient]
place_fixed $root_gate [expr {$next_x + $site_width}] $root_y $root_orient

# SCAN FLOPS
# OpenROAD's scan_replace crashes on IHP once cell supply pins are connected, so it runs first.
scan_replace
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && [$master getName] ni [concat $scan_flop_cell $non_scan_sequential_cells]} {
    fail "[$inst getName] is [$master getName], not a scan flop"
  }
}

# SUPPLY CONNECTIONS
# The rules stay in the database, so later stages only run global_connect.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_dont_touch [get_cells $reference_buffer]

# MACRO CHECK
set macros [macro_instances]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $allowed_macro_orients} {
    fail "[$inst getName] has orientation [$inst getOrient]"
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    fail "[$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  if {$inst ne $pll && [$box xMin] < $keep_out_x1 && $keep_out_x0 < [$box xMax] && [$box yMin] < $keep_out_y1 && $keep_out_y0 < [$box yMax]} {
    fail "[$inst getName] enters the PLL keep-out"
  }
}

write_db $build/floorplan.odb
