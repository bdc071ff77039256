source [file dirname [info script]]/setup.tcl

# FUNCTIONAL CROSSINGS AT ONE CORNER
# The worst maximum-delay slack of each clock crossing that the functional constraints bound, and the worst setup
# slack, on a routed database with that corner's extracted parasitics. The capture hold repair puts delay on such
# crossings, and these figures show that none of them came near its bound.
set corner [expr {[info exists ::env(CROSSING_CORNER)] ? $::env(CROSSING_CORNER) : ""}]

# A stage's database before the final one is timed at the flow's two corners on its placement estimate
# (CROSSING_SPEF=none), so that the databases on either side of a repair stage compare on the same terms.
if {$::env(CROSSING_SPEF) eq "none"} {
  set corner estimate
  read_kit_corners
  read_db $::env(CROSSING_ODB)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  source [file dirname [info script]]/rc.tcl
  set_flow_rc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  switch $corner {
    slow_1p08V_125C { set names {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} }
    typ_1p20V_25C { set names {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} }
    fast_1p32V_m40C { set names {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} }
    default { fail "unknown corner $corner" }
  }
  lassign $names stdcell io sram
  read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty $platform/lib/sg13g2_io_$io.lib
  foreach cell $sram_cells {
    read_liberty $sram_views/lib/${cell}_$sram.lib
  }
  read_liberty [file dirname $::env(PLL_LIB)]/clkmul_pll_$corner.lib
  read_db $::env(CROSSING_ODB)
  read_spef $::env(CROSSING_SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
}

# CROSSINGS
set pairs {
  clk_fabric clk_core
  clk_core clk_fabric
  clk_spi clk_core
  clk_core clk_spi
  clk_ref clk_core
}
foreach {from to} $pairs {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path from $from to $to"
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "crossing %s %s->%s slack %.3f ns at %s" $corner $from $to [get_property $path slack] $endpoint]
}
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "setup %s worst %.3f ns at %s" $corner [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
