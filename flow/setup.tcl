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

proc read_kit_liberty {} {
  global platform sram_views sram_cells
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach sram $sram_cells {
    read_liberty $sram_views/lib/${sram}_slow_1p08V_125C.lib
  }
  read_liberty $::env(PLL_LIB)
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
