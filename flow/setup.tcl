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
