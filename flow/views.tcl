source [file dirname [info script]]/setup.tcl

# HAND-OFF VIEWS
# One session for each step that VIEW_STEP names: abstract (LEF and pad list), sdc_MODE, or lib_CORNER. Each timing
# view is written with one corner loaded, since with several the fast view takes the slow corner's delays.
set step $::env(VIEW_STEP)
set views $::env(VIEW_DIR)
set final_odb $::env(VIEW_ODB)
file mkdir $views

proc read_corner_liberty {corner} {
  global platform sram_views sram_cells
  set pll_views [file dirname $::env(PLL_LIB)]
  switch $corner {
    slow_1p08V_125C { set names {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C} }
    typ_1p20V_25C { set names {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C} }
    fast_1p32V_m40C { set names {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C} }
    default { fail "unknown corner $corner" }
  }
  lassign $names stdcell io sram pll
  read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty $platform/lib/sg13g2_io_$io.lib
  foreach cell $sram_cells {
    read_liberty $sram_views/lib/${cell}_$sram.lib
  }
  read_liberty $pll_views/clkmul_pll_$pll.lib
}

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "view $path was not written"
  }
  puts "view: $path ([file size $path] bytes)"
}

# ABSTRACT AND PAD LIST
if {$step eq "abstract"} {
  read_db $final_odb
  set block [ord::get_db_block]

  write_abstract_lef -bloat_occupied_layers $views/vcs_chip.lef
  require_file $views/vcs_chip.lef

  set die [$block getDieArea]
  set die_width [$die xMax]
  set die_height [$die yMax]
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
      continue
    }
    set name [$inst getName]
    set bond [$block findInst "IO_BOND_$name"]
    if {$bond eq "NULL"} {
      fail "pad $name has no bond pad"
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Side from the nearest die edge; north and south run west to east, east and west south to north.
    set distances [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$side in {north south} ? $x : $y}]

    # The bond pad joins the pad pin, or on a supply pad the supply pin of its own net.
    switch $master {
      sg13g2_IOPadIn { set pin pad; set direction input; set drive "-" }
      sg13g2_IOPadOut16mA { set pin pad; set direction output; set drive "16 mA" }
      sg13g2_IOPadAnalog { set pin pad; set direction supply; set drive "-" }
      sg13g2_IOPadVdd { set pin vdd; set direction power; set drive "-" }
      sg13g2_IOPadVss { set pin vss; set direction ground; set drive "-" }
      sg13g2_IOPadIOVdd { set pin iovdd; set direction power; set drive "-" }
      sg13g2_IOPadIOVss { set pin iovss; set direction ground; set drive "-" }
      default { fail "pad $name has an unexpected cell $master" }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "pad $name has no net on $pin"
    }
    set net [[$iterm getNet] getName]
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
      fail "pad $name joins net $net, which is no port"
    }
    if {$direction eq "supply"} {
      set direction [expr {[$port getSigType] eq "GROUND" ? "ground" : "power"}]
    }
    lappend rows [list $side $along $master $name $net $direction $drive [microns $x] [microns $y]]
  }

  set count [llength $rows]
  if {$count != 89} {
    fail "$count pads found, 89 expected"
  }
  set rows [lsort -command {apply {{a b} {
    set order {north 0 east 1 south 2 west 3}
    set by_side [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    expr {$by_side != 0 ? $by_side : [lindex $a 1] - [lindex $b 1]}
  }}} $rows]

  set csv [open $views/vcs_chip_pads.csv w]
  puts $csv "side,order,cell,instance,net,direction,drive,x_um,y_um"
  set table [list {side order "pad cell" instance "net or port" direction drive "bond pad x (um)" "bond pad y (um)"}]
  set previous ""
  foreach row $rows {
    lassign $row side along master name net direction drive x y
    set order [expr {$side eq $previous ? $order + 1 : 1}]
    set previous $side
    set name [string map {\\ ""} $name]
    set fields [list $side $order $master $name $net $direction $drive [format %.1f $x] [format %.1f $y]]
    puts $csv [join $fields ","]
    lappend table [lreplace $fields 3 4 "``$name``" "``$net``"]
  }
  close $csv

  # reStructuredText simple table, columns as wide as their longest entry
  set widths {}
  foreach column [lindex $table 0] {
    lappend widths 0
  }
  foreach line $table {
    set widths [lmap width $widths text $line {expr {max($width, [string length $text])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set rst [open $views/vcs_chip_pads.rst w]
  puts $rst $rule
  foreach line $table {
    puts $rst [string trimright [join [lmap text $line width $widths {format "%-${width}s" $text}] " "]]
    if {$line eq [lindex $table 0]} {
      puts $rst $rule
    }
  }
  puts $rst $rule
  close $rst
  require_file $views/vcs_chip_pads.csv
  require_file $views/vcs_chip_pads.rst
  puts "pad list: $count pads"
  exit 0
}

# CONSTRAINTS AS SIGNED OFF
if {[regexp {^sdc_(func|shift|capture)$} $step -> mode]} {
  read_corner_liberty slow_1p08V_125C
  read_db $final_odb
  set ::clock_tree_built 1
  read_constraints $::env(SDC_[string toupper $mode])
  write_sdc -no_timestamp $views/vcs_chip_$mode.sdc
  require_file $views/vcs_chip_$mode.sdc
  if {[catch {exec grep -c set_propagated_clock $views/vcs_chip_$mode.sdc}]} {
    fail "$views/vcs_chip_$mode.sdc has no propagated clocks"
  }
  exit 0
}

# LIBERTY OF THE CHIP
# The functional constraints with the clock ports left undriven: a driving cell on a clock port would count into
# every arc of the model, and the board's clock source is the integrator's.
if {[regexp {^lib_(.+)$} $step -> corner]} {
  read_corner_liberty $corner
  read_db $final_odb
  read_spef $::env(VIEW_SPEF_DIR)/$corner.spef

  set source [open $::env(SDC_FUNC)]
  set text [read $source]
  close $source
  set driving_line {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
  if {[string first $driving_line $text] < 0} {
    fail "the functional constraints no longer hold the line: $driving_line"
  }
  set text [string map [list $driving_line "[string range $driving_line 0 end-1] -no_clocks\]"] $text]
  set view_sdc $views/vcs_chip_func_views.sdc
  set target [open $view_sdc w]
  puts -nonewline $target $text
  close $target

  set ::clock_tree_built 1
  read_constraints $view_sdc
  set liberty $views/vcs_chip_$corner.lib
  write_timing_model -library_name vcs_chip_$corner -cell_name vcs_chip $liberty
  require_file $liberty

  # The writer gives the cell the sum of its instances' areas, on a line without a semicolon. The die's area is
  # what a floorplan of the next level needs.
  set die [[ord::get_db_block] getDieArea]
  set die_area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
  set source [open $liberty]
  set text [read $source]
  close $source
  if {[regsub -all -line {^([ \t]*area[ \t]*:)[ \t]*[0-9.]+[ \t]*;?[ \t]*$} $text "\\1 $die_area ;" text] != 1} {
    fail "$liberty has no single area line"
  }
  set target [open $liberty w]
  puts -nonewline $target $text
  close $target
  exit 0
}

# READ BACK
# Every Liberty view and the abstract must read in a fresh session.
if {$step eq "check"} {
  foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    read_liberty $views/vcs_chip_$corner.lib
    if {[get_lib_cells -quiet vcs_chip_$corner/vcs_chip] eq ""} {
      fail "vcs_chip_$corner.lib does not read back with cell vcs_chip"
    }
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef -library $views/vcs_chip.lef
  set master [[ord::get_db] findMaster vcs_chip]
  if {$master eq "NULL" || [llength [$master getMTerms]] != 75} {
    fail "vcs_chip.lef does not read back with 75 pins"
  }
  puts "views read back: three Liberty views and the abstract with [llength [$master getMTerms]] pins"
  exit 0
}

fail "unknown view step $step"
