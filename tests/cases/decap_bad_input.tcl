read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set decaps {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decaps $inst
  }
}
if {[llength $decaps] < 2} {
  puts "decap_bad_input: [llength $decaps] decap cells in $::env(SOURCE_ODB)"
  exit 1
}

# One decap cell removed, as a fill removal by class would
set first [lindex $decaps 0]
puts "removed [$first getName]"
odb::dbInst_destroy $first

# Another one unlocked, as a legalization could move it
set second [lindex $decaps end]
$second setPlacementStatus PLACED
puts "unlocked [$second getName]"

write_db $::env(BAD_ODB)
