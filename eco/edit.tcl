source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/apply.tcl

set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/vcs_chip_eco1"}]
set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] ? $::env(ECO_BASE_ODB) : "build/vcs_chip/final.odb"}]
set list_file [expr {[info exists ::env(ECO_CHANGE_LIST)] ? $::env(ECO_CHANGE_LIST) : "eco/change_list.tsv"}]

read_db $base_odb
set block [ord::get_db_block]

# CHANGE LIST
set pin_rows {}
set net_names {}
set input [open $list_file]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    pin { lappend pin_rows $fields }
    net { lappend net_names [lindex $fields 1] }
  }
}
close $input
if {[llength $pin_rows] == 0 || [llength $net_names] == 0} {
  fail "$list_file holds no pin or no net rows"
}

# EDIT
apply_change_rows $pin_rows

# Every net that the list names loses its wiring, and the route stage draws it again. No other net is touched.
set destroyed 0
set database_names {}
foreach name $net_names {
  set net [find_net $name]
  if {$net eq "NULL"} {
    fail "net $name of the change list is not in the edited database"
  }
  lappend database_names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "edit: [llength $pin_rows] pins moved, wiring of $destroyed of [llength $net_names] nets taken out"

# OUTPUTS
file mkdir $eco_build
write_db $eco_build/edit.odb
write_def $eco_build/edit.def
# The route stage finds the nets by the database's own names, with their escapes.
set output [open $eco_build/change_nets.txt w]
puts $output [join $database_names \n]
close $output
