source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/apply.tcl

# NEW PATHS AFTER ROUTING
# The worst setup or hold slack through the output of each cell of the change list, at one corner with that corner's
# extraction of the change's final database, for the record beside the plan's estimate.
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/vcs_chip_eco1"}]
set corner $::env(PATHS_CORNER)
switch $corner {
  slow_1p08V_125C { set names {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} }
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
read_db $eco_build/final.odb
read_spef $eco_build/spef/$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)

set delay [expr {[string match slow* $corner] ? "max" : "min"}]
set rows {}
set input [open eco/change_list.tsv]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "cell"} {
    continue
  }
  lassign $fields kind cell spare master
  set inst [find_instance $spare]
  set output Q
  foreach pin {X Y} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set output $pin
    }
  }
  set paths [find_timing_paths -through [get_pins $spare/$output] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend rows [list $cell $spare/$output - -]
    continue
  }
  set path [lindex $paths 0]
  lappend rows [list $cell $spare/$output [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
close $input
if {[llength $rows] == 0} {
  fail "eco/change_list.tsv holds no cell rows"
}
file mkdir $eco_build/reports
set output [open $eco_build/reports/paths_$corner.tsv w]
puts $output "# cell\tthrough\t${delay}_slack_ns\tendpoint ($corner, extracted)"
foreach row $rows {
  puts $output [join $row \t]
}
close $output
puts "paths: [llength $rows] cells at $corner in $eco_build/reports/paths_$corner.tsv"
