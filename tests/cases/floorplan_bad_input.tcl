read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]

# One logic cell dropped into the PLL keep-out, just above the PLL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    $inst setLocation [expr {[$pll_box xMin] + 10000}] [expr {[$pll_box yMax] + 10000}]
    $inst setPlacementStatus PLACED
    puts "moved [$inst getName] into the keep-out"
    break
  }
}

# One SRAM turned by 90 degrees
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R90"
    break
  }
}

# A logic net routed on Metal3 straight across the keep-out
set net [[lindex [[$block findInst u_pll] getITerms] 0] getNet]
foreach candidate [$block getNets] {
  if {![$candidate isSpecial] && [$candidate getWire] eq "NULL" && [llength [$candidate getITerms]] > 1} {
    set net $candidate
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
$encoder addPoint [expr {[$pll_box xMin] - 40000}] [expr {[$pll_box yMin] + 100000}]
$encoder addPoint [expr {[$pll_box xMax] + 40000}] [expr {[$pll_box yMin] + 100000}]
$encoder end
puts "routed [$net getName] across the keep-out"

# One decap cell in a database from before the decap stage
set core [$block getCoreArea]
set decap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_decap_8] bad_decap]
$decap setLocation [expr {[$core xMax] - 100000}] [expr {[$core yMax] - 100000}]
$decap setPlacementStatus LOCKED
puts "added [$decap getName]"

write_db $::env(BAD_ODB)
