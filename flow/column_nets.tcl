source [file dirname [info script]]/setup.tcl

# NETS ACROSS THE BANK COLUMN
# Counts the signal nets (100 pins or fewer) with cells or SRAM pins in two or more channels of the bank column, their
# half-perimeter, and the read-data AND-OR gates (a22oi, nand4) that stand inside the column. Each such net is routed
# round the banks, so these figures follow the detours that no wire estimate sees.
read_db $::env(COLUMN_ODB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_core.u_queue_manager.u_bank*" [$inst getName]]} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  fail "expected eight bank SRAMs, found [llength $banks]"
}
set banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks]
set column_x1 [[lindex $banks 0] xMax]

proc band {x y} {
  global banks column_x1
  if {$x > $column_x1} {
    return east
  }
  set band 0
  foreach box $banks {
    if {$y < [$box yMin]} {
      return $band
    }
    incr band
  }
  return $band
}

# An SRAM pin lies on its macro's lower edge; another macro's pins count as east.
set nets 0
set length 0.0
set classes {}
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > 100 || [llength $iterms] < 2} continue
  set bands {}
  set column_cells 0
  set scan_pins 0
  set control_pins 0
  set member_drivers 0
  set bus_buffers 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {![string match "u_core.u_queue_manager.u_bank*" [$inst getName]]} continue
      set box [$inst getBBox]
      set bd [band [$box xMin] [expr {[$box yMin] - 1}]]
    } else {
      lassign [$inst getLocation] x y
      set bd [band $x $y]
      if {$bd ne "east"} {
        incr column_cells
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          incr scan_pins
        }
        if {[[$iterm getMTerm] getName] in {RESET_B SCE}} {
          incr control_pins
        }
        if {[$iterm isOutputSignal] && [$inst getGroup] ne "NULL"} {
          incr member_drivers
        }
        if {[string match bank_bus_* [$inst getName]]} {
          incr bus_buffers
        }
      }
    }
    if {$bd ne "east"} {
      dict set bands $bd 1
    }
  }
  if {[dict size $bands] >= 2} {
    incr nets
    set class other
    if {[$net getSigType] eq "CLOCK"} {
      set class clock
    } elseif {$column_cells == 0} {
      set class "SRAM pins only"
    } elseif {$bus_buffers == $column_cells} {
      set class "bank bus to its buffers in the pin rows"
    } elseif {$scan_pins > 0} {
      set class "scan chain"
    } elseif {$control_pins == $column_cells} {
      set class "reset and scan enable"
    } elseif {$member_drivers > 0} {
      set class "read data"
    }
    dict incr classes $class
    if {$class eq "other"} {
      lappend others [$net getName]
    }
    set box [$net getTermBBox]
    set length [expr {$length + [microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]}]
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match {sg13g2_a22oi_*} [[$inst getMaster] getName]] && ![string match {sg13g2_nand4_*} [[$inst getMaster] getName]]} continue
  if {[lindex [$inst getLocation] 0] < $column_x1} {
    incr gates
  }
}
puts "column nets: $nets nets across channels, half-perimeter [format %.0f $length] um, $gates a22oi and nand4 gates in the column"
dict for {class count} $classes {
  puts "column nets: $class $count"
}
foreach name [lrange $others 0 19] {
  puts "column nets: other [string map {\\ {}} $name]"
}
