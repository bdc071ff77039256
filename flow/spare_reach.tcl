source [file dirname [info script]]/setup.tcl

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# A group is in reach of a unit when its middle lies within this Manhattan distance of the box around the unit's
# registers. Half the coarse pitch puts at least one coarse group in reach of any box.
set reach [expr {$spare_coarse_pitch / 2}]
set units {
  "arrival port"    u_core.u_arrival_port
  "queue manager"   u_core.u_queue_manager
  "stamp unit"      u_core.u_stamp_unit
  "sorter"          u_core.u_sorter
  "departure port"  u_core.u_departure_port
  "SPI port"        u_core.u_spi_port
  "clock and reset" u_core.u_clock_reset
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The clock source behind a register, walked back through tree buffers, inverters and clock gates.
set clock_sources {
  u_core.u_clock_reset.u_core_clock_mux.u_cell core
  u_core.u_clock_reset.u_spi_clock_mux.u_cell  spi
  u_pad_fabric_clk                             fabric
}
proc clock_source {inst} {
  global clock_sources
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    set name [string map {\\ {}} [$source getName]]
    if {[dict exists $clock_sources $name]} {
      return [dict get $clock_sources $name]
    }
    switch -glob [[$source getMaster] getName] {
      sg13g2_*lgcp_* { set iterm [$source findITerm CLK] }
      sg13g2_buf_* - sg13g2_inv_* { set iterm [$source findITerm A] }
      default { return unknown }
    }
  }
  return unknown
}

# SPARES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> group label]} {
    continue
  }
  lassign [center $inst] x y
  lappend group_cells($group) [list $x $y]
  if {[string match flop* $label]} {
    lappend spare_flops [list $x $y [clock_source $inst]]
  }
}
if {![info exists spare_flops]} {
  fail "no spare flop in $::env(SPARE_ODB)"
}
set groups {}
foreach group [array names group_cells] {
  set xs [lmap cell $group_cells($group) {lindex $cell 0}]
  set ys [lmap cell $group_cells($group) {lindex $cell 1}]
  lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# REGISTERS OF EACH UNIT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {title prefix} $units {
    if {[string match $prefix.* $name]} {
      lappend registers($prefix) [list {*}[center $inst] [clock_source $inst]]
    }
  }
}

# TABLE
set rows {}
foreach {title prefix} $units {
  if {![info exists registers($prefix)]} {
    fail "no register found under $prefix"
  }
  set xs [lmap register $registers($prefix) {lindex $register 0}]
  set ys [lmap register $registers($prefix) {lindex $register 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set in_reach 0
  foreach group $groups {
    lassign $group gx gy
    set dx [expr {max(0.0, max($x0 - $gx, $gx - $x1))}]
    set dy [expr {max(0.0, max($y0 - $gy, $gy - $y1))}]
    if {$dx + $dy <= $reach} {
      incr in_reach
    }
  }

  set any_sum 0.0
  set any_max 0.0
  set own_sum 0.0
  set own_max 0.0
  set own_count 0
  foreach register $registers($prefix) {
    lassign $register rx ry domain
    set any ""
    set own ""
    foreach flop $spare_flops {
      lassign $flop fx fy flop_domain
      set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
      if {$any eq "" || $distance < $any} {
        set any $distance
      }
      if {$flop_domain eq $domain && ($own eq "" || $distance < $own)} {
        set own $distance
      }
    }
    set any_sum [expr {$any_sum + $any}]
    set any_max [expr {max($any_max, $any)}]
    if {$own ne ""} {
      set own_sum [expr {$own_sum + $own}]
      set own_max [expr {max($own_max, $own)}]
      incr own_count
    }
  }
  set count [llength $registers($prefix)]
  set own_text [expr {$own_count ? [format "%.0f / %.0f" [expr {$own_sum / $own_count}] $own_max] : "none"}]
  lappend rows [list $title [format "%.0f x %.0f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]] $count $in_reach \
    [format "%.0f / %.0f" [expr {$any_sum / $count}] $any_max] $own_text]
}

set header {Unit {Register box (um)} Registers {Groups in reach} {Nearest spare flop, mean / max (um)} \
  {Nearest on own clock, mean / max (um)}}
set widths [lmap column $header {string length $column}]
foreach row $rows {
  set index 0
  foreach field $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {fields} {
  global widths
  set parts {}
  foreach field $fields width $widths {
    lappend parts [format "%-*s" $width $field]
  }
  return [string trimright [join $parts "  "]]
}

file mkdir [file dirname $::env(SPARE_REPORT)]
set out [open $::env(SPARE_REPORT) w]
puts $out $rule
puts $out [table_line $header]
puts $out $rule
foreach row $rows {
  puts $out [table_line $row]
}
puts $out $rule
close $out
puts "spare reach: [array size group_cells] groups, [llength $spare_flops] spare flops in $::env(SPARE_ODB),\
  reach [format %.0f $reach] um"
puts "spare reach: table in $::env(SPARE_REPORT)"
