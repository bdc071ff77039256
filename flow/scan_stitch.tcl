source [file dirname [info script]]/setup.tcl

read_db $build/spares.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock source found by walking back from its clock pin through clock gates. The trees are
# not built yet, so no buffer stands in the way.
set domain_roots {
  core   u_core.u_clock_reset.u_core_clock_mux.u_cell
  spi    u_core.u_clock_reset.u_spi_clock_mux.u_cell
  fabric u_pad_fabric_clk
}
proc clock_domain {inst} {
  global domain_roots
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$source getMaster] getName]]} {
      set iterm [$source findITerm CLK]
      continue
    }
    set name [string map {\\ {}} [$source getName]]
    foreach {domain root} $domain_roots {
      if {$name eq $root} {
        return $domain
      }
    }
    fail "[$inst getName] is clocked from [$source getName]"
  }
  fail "[$inst getName] has no clock source"
}

foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  lappend flops($domain) $inst
  lappend flops(all) $inst
}
foreach domain {core spi fabric} {
  puts "scan: [llength $flops($domain)] flops in the $domain domain"
}

# CHAINS PER DOMAIN
# Every chain stays in one domain, so no lockup latch is needed. The core takes all chains but one for each of the
# other two domains, and the fabric domain takes two, which keeps its chains below the core's length.
set chain_count 16
set domain_chains [dict create fabric 2 spi 1]
dict set domain_chains core [expr {$chain_count - 3}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of a chain are sorted into lanes across a band and visited in serpentine order, west to east in the last
# lane, so that every chain runs from the west or north scan-in pads towards the east or south scan-out pads.
proc split_sorted {items count} {
  set parts {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

proc by_y {a b} {
  return [expr {[lindex [center $a] 1] - [lindex [center $b] 1]}]
}

proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

set lane_height [dbu 40.0]
proc serpentine {band} {
  global lane_height
  set ys [lmap inst $band {lindex [center $inst] 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set lanes [expr {max(1, round(double($height) / $lane_height))}]
  if {$lanes % 2 == 0} {
    incr lanes
  }
  set order {}
  set lane_index 0
  foreach lane [split_sorted [lsort -command by_y $band] $lanes] {
    set sorted [lsort -command by_x $lane]
    if {($lanes - 1 - $lane_index) % 2} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    incr lane_index
  }
  return $order
}

set chains {}
dict for {domain count} $domain_chains {
  foreach band [split_sorted [lsort -command by_y $flops($domain)] $count] {
    lappend chains [list $domain [serpentine $band]]
  }
}

# SCAN PORTS
# A chain's ports are the core-side pins of the pads of arr_desc[i] and dep_desc[i], the latter through the
# test-mode mux ahead of the pad.
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "port $port not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  fail "no pad on port $port"
}

proc scan_out_mux {bit} {
  set pattern "u_core?g_scan_out?$bit??u_scan_out_mux?u_cell"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  fail "scan-out mux $bit not found"
}

for {set bit 0} {$bit < $chain_count} {incr bit} {
  set scan_in_net($bit) [[[pad_of_port "arr_desc\[$bit\]"] findITerm p2c] getNet]
  set scan_out_pin($bit) [[scan_out_mux $bit] findITerm A1]
  set scan_in_xy($bit) [center [pad_of_port "arr_desc\[$bit\]"]]
  set scan_out_xy($bit) [center [pad_of_port "dep_desc\[$bit\]"]]
}

# Each chain takes the free port pair that adds the least wire, the largest chains choosing first.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set free_bits {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  lappend free_bits $bit
}
set chain_bits {}
foreach chain [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $chains] {
  lassign $chain domain cells
  set first [center [lindex $cells 0]]
  set last [center [lindex $cells end]]
  set best ""
  foreach bit $free_bits {
    set cost [expr {[distance $scan_in_xy($bit) $first] + [distance $last $scan_out_xy($bit)]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $bit
      set best_cost $cost
    }
  }
  set free_bits [lsearch -all -inline -not -exact $free_bits $best]
  lappend chain_bits [list $best $domain $cells]
}

# SYNCHRONIZER ENDS
# A chain must not end on a synchronizer's first stage, whose output would then reach a pad. Such a cell trades
# places with the nearest other cell of the chain.
proc first_stage {inst} {
  return [string match {*u_sync?u_stage1} [string map {\\ {}} [$inst getName]]]
}
set ordered {}
foreach chain $chain_bits {
  lassign $chain bit domain cells
  if {[first_stage [lindex $cells end]]} {
    for {set index [expr {[llength $cells] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $cells $index]]} {
        set swap [lindex $cells $index]
        set cells [lreplace $cells $index $index [lindex $cells end]]
        lset cells end $swap
        break
      }
    }
  }
  lappend ordered [list $bit $domain $cells]
}

# STITCHING
set scan_enable_net [[[pad_of_port scan_en] findITerm p2c] getNet]
set tie_nets {}
set report [open $build/scan_chains.txt w]
puts $report "# chain domain scan_in scan_out length, then the cells from scan-in to scan-out"
foreach chain [lsort -integer -index 0 $ordered] {
  lassign $chain bit domain cells
  set previous $scan_in_net($bit)
  foreach inst $cells {
    foreach pin_name {SCD SCE} {
      if {[[$inst findITerm $pin_name] getNet] ne "NULL"} {
        fail "[$inst getName]/$pin_name is already connected"
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable_net
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      fail "[$inst getName]/Q drives nothing"
    }
  }
  set tie_net [$scan_out_pin($bit) getNet]
  if {$tie_net ne "NULL"} {
    lappend tie_nets $tie_net
  }
  $scan_out_pin($bit) disconnect
  $scan_out_pin($bit) connect $previous
  puts $report "chain $bit $domain arr_desc\[$bit\] dep_desc\[$bit\] [llength $cells]"
  foreach inst $cells {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $bit, $domain domain, [llength $cells] cells"
}
close $report

# A tie cell left without loads is removed.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

write_db $build/scan.odb
