source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/logic.tcl
source [file dirname [info script]]/apply.tcl

set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/vcs_chip_eco1"}]
set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] ? $::env(ECO_BASE_ODB) : "build/vcs_chip/final.odb"}]
set list_file [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : "$eco_build/change_list.tsv"}]
set max_fanout 8
set core_root u_core.u_clock_reset.u_root_gate.u_cell

read_kit_corners
read_db $base_odb
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
  return [center [$iterm getInst]]
}

proc centroid {points} {
  if {[llength $points] == 0} {
    fail "no anchor points"
  }
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# BASE SIGNALS
# A leaf signal's nets are its register's output and every net behind buffers and delay cells on it.
proc leaf_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[leaf_nets [$output getNet]]
      }
    }
  }
  return $nets
}

array set signal_nets {}
array set signal_kind {}
foreach {signal spec} $eco_signals {
  lassign $spec kind name pin
  switch $kind {
    net - leaf {
      set net [find_net $name]
      if {$net eq "NULL"} {
        fail "base net $name of $signal not found"
      }
      set signal_nets($signal) [expr {$kind eq "leaf" ? [leaf_nets $net] : [list $net]}]
    }
    pin {
      set inst [find_instance $name]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "$name/$pin of $signal is not connected"
      }
      set signal_nets($signal) [list $net]
    }
    default {
      fail "unknown signal kind $kind"
    }
  }
  set signal_kind($signal) $kind
}

proc signal_point {signal} {
  global signal_nets
  set net [lindex $signal_nets($signal) 0]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    fail "base net [$net getName] has no driver"
  }
  return [iterm_point $driver]
}

# CLOCK ROOT OF A FLOP
# Up the clock net through the tree's buffers and inverters to the first cell that is not one.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$source getMaster] getName]]} {
      return [plain [$source getName]]
    }
    set net "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

# SPARES
# Gates of every group may serve; flops only of groups on the core clock.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group label]} {
    lappend spares $inst
  }
}
puts "plan: [llength $spares] spare cells"

# PIN ROOM
# In the scratch route every other net is held as it lies, and a spare whose pin lies under another net's Metal2
# wire cannot be reached (a short at the pin in the first trial). A pin has room where a point of it is at least the
# clearance from every other net's Metal2 shape, wires and via pads alike. Nets whose pins' box misses the pin are
# taken to have no wire over it.
set pin_clearance [dbu 0.36]
set pin_step [dbu 0.05]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set change_net_names {}
foreach {signal spec} $eco_signals {
  foreach net $signal_nets($signal) {
    lappend change_net_names [$net getName]
  }
}

proc metal2_boxes {net} {
  global metal2
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $metal2} {
            lappend boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          }
        }
      } elseif {[$path_shape cget -layer] eq $metal2} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc blocked_pins {inst pins} {
  global pin_clearance pin_step change_net_names
  set box [$inst getBBox]
  set window [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
    [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
  lassign $window wx0 wy0 wx1 wy1
  set blockers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $change_net_names} {
      continue
    }
    if {[string match spare_* [$net getName]]} {
      continue
    }
    set terms [$net getTermBBox]
    if {[$terms xMax] < $wx0 || [$terms xMin] > $wx1 || [$terms yMax] < $wy0 || [$terms yMin] > $wy1} {
      continue
    }
    foreach shape [metal2_boxes $net] {
      lassign $shape x0 y0 x1 y1
      if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
        lappend blockers $shape
      }
    }
  }
  set blocked {}
  foreach pin $pins {
    set pin_box [[$inst findITerm $pin] getBBox]
    set free 0
    for {set x [$pin_box xMin]} {$x <= [$pin_box xMax] && !$free} {incr x $pin_step} {
      for {set y [$pin_box yMin]} {$y <= [$pin_box yMax] && !$free} {incr y $pin_step} {
        set clear 1
        foreach shape $blockers {
          lassign $shape x0 y0 x1 y1
          if {$x > $x0 - $pin_clearance && $x < $x1 + $pin_clearance && $y > $y0 - $pin_clearance && $y < $y1 + $pin_clearance} {
            set clear 0
            break
          }
        }
        set free $clear
      }
    }
    if {!$free} {
      lappend blocked $pin
    }
  }
  return $blocked
}

set used {}
array set chosen {}
array set chosen_point {}
set skipped {}
proc choose {cell master anchor core_only pins} {
  global spares used core_root skipped
  set candidates {}
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $used $inst] >= 0} {
      continue
    }
    if {$core_only && [clock_root $inst] ne $core_root} {
      continue
    }
    lappend candidates [list $inst [distance [center $inst] $anchor]]
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set inst [lindex $candidate 0]
    set blocked [blocked_pins $inst $pins]
    if {[llength $blocked] == 0} {
      lappend used $inst
      return $inst
    }
    lappend skipped "[$inst getName] for $cell ([join $blocked {, }] under Metal2)"
  }
  fail "no free spare $master for $cell with room at its pins"
}

# Flops first, by the base pins of their logic, then each gate in order by its base pins and the cells chosen
# before it.
set flops {}
foreach {cell master pins} $eco_cells {
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $cell
    set points [lmap signal [dict get $eco_flop_anchors $cell] {signal_point $signal}]
    set chosen($cell) [choose $cell $master [centroid $points] 1 [lmap {pin signal} $pins {set pin}]]
    set chosen_point($cell) [center $chosen($cell)]
  }
}

array set output_cell {}
foreach {cell master pins} $eco_cells {
  foreach {pin signal} $pins {
    if {$pin in {Q X Y}} {
      set output_cell($signal) $cell
    }
  }
}

foreach {cell master pins} $eco_cells {
  if {[info exists chosen($cell)]} {
    continue
  }
  set points {}
  foreach {pin signal} $pins {
    if {[info exists signal_nets($signal)]} {
      lappend points [signal_point $signal]
    } elseif {[info exists output_cell($signal)] && [info exists chosen_point($output_cell($signal))]} {
      lappend points $chosen_point($output_cell($signal))
    }
  }
  foreach {flop_name flop_pin moved_signal} $eco_moves {
    if {$moved_signal in $pins} {
      lappend points [center [find_instance $flop_name]]
    }
  }
  set chosen($cell) [choose $cell $master [centroid $points] 0 [lmap {pin signal} $pins {set pin}]]
  set chosen_point($cell) [center $chosen($cell)]
}

# CONNECTIONS
# Every pin of a chosen cell that the change names, and every moved flop input. A leaf signal takes the net of its
# tree nearest to the pin with room for one more load.
set rows {}
array set added {}
proc pick_net {signal point} {
  global signal_nets signal_kind added max_fanout
  set best ""
  foreach net $signal_nets($signal) {
    set extra [expr {[info exists added([$net getName])] ? $added([$net getName]) : 0}]
    if {[load_count $net] + $extra + 1 > $max_fanout} {
      continue
    }
    set cost [distance [iterm_point [$net getFirstOutput]] $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no net of $signal has room for another load"
  }
  incr added([$best getName])
  return $best
}

proc new_net_name {signal} {
  return eco1_$signal
}

array set spare_q {}
foreach cell $flops {
  set spare_q($cell) [[$chosen($cell) findITerm Q] getNet]
}
proc signal_target {signal point} {
  global signal_nets eco_cells spare_q
  if {[info exists signal_nets($signal)]} {
    return [plain [[pick_net $signal $point] getName]]
  }
  foreach {cell master pins} $eco_cells {
    if {[info exists spare_q($cell)] && [dict get $pins Q] eq $signal} {
      return [$spare_q($cell) getName]
    }
  }
  return [new_net_name $signal]
}

set pin_rows {}
foreach {cell master pins} $eco_cells {
  set inst $chosen($cell)
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    if {$pin eq "Q"} {
      continue
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    lappend pin_rows [list pin [$inst getName] $pin $old_name [signal_target $signal [center $inst]] $cell]
  }
}
foreach {flop_name pin signal} $eco_moves {
  set inst [find_instance $flop_name]
  set old [[$inst findITerm $pin] getNet]
  lappend pin_rows [list pin [plain [$inst getName]] $pin [plain [$old getName]] [new_net_name $signal] move]
}

# APPLY IN MEMORY
# The same edit as the edit stage, for the fanout and timing columns.
set nets_before {}
foreach row $pin_rows {
  lassign $row kind inst pin old new
  foreach name [list $old $new] {
    set net [find_net $name]
    if {$name ne "-" && $net ne "NULL"} {
      dict set nets_before $name [load_count $net]
    }
  }
}
apply_change_rows $pin_rows

# TIMING ESTIMATE
# Placement parasitics on every net at both corners, since the base's extraction does not hold the new pins. The
# base's worst slacks on the same estimate are given beside the new paths as the reference.
source [file dirname [info script]]/../flow/rc.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_flow_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc path_slack {corner delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list "-" "-"]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set path_rows {}
foreach {cell master pins} $eco_cells {
  set inst $chosen($cell)
  set output Q
  foreach pin {X Y} {
    if {[dict exists $pins $pin]} {
      set output $pin
    }
  }
  set through [get_pins [plain [$inst getName]]/$output]
  set row [list path $cell [plain [$inst getName]]/$output]
  foreach {corner delay} {slow max fast min slow min} {
    lassign [path_slack $corner $delay -through $through] slack endpoint
    lappend row $slack
  }
  lappend row $endpoint
  lappend path_rows $row
}
foreach {corner delay} {slow max fast min} {
  lassign [path_slack $corner $delay] slack endpoint
  lappend path_rows [list reference design $delay $corner $slack $endpoint]
}

# CHANGE LIST
file mkdir [file dirname $list_file]
set out [open $list_file w]
puts $out "# Change list of revision 1, generated by eco/plan.tcl from the base's final database; the edit stage applies it."
puts $out "# cell\tname\tspare\tmaster\tx_um\ty_um\tclock_root\tregister"
foreach {cell master pins} $eco_cells {
  set inst $chosen($cell)
  lassign [center $inst] x y
  set root [expr {[string match sg13g2_sdf* $master] ? [clock_root $inst] : "-"}]
  set register [expr {[dict exists $eco_registers $cell] ? [dict get $eco_registers $cell] : "-"}]
  puts $out [join [list cell $cell [$inst getName] $master [format %.2f [microns $x]] [format %.2f [microns $y]] $root $register] \t]
}
puts $out "# passed over\tspare and reason (nearer spares without room at a pin)"
foreach entry $skipped {
  puts $out "passed\t$entry"
}
puts $out "# pin\tinstance\tpin\tfrom_net\tto_net\tfor"
foreach row $pin_rows {
  puts $out [join $row \t]
}
puts $out "# signal\tname\tnet\tfunction"
foreach {signal spec} $eco_signals {
  foreach net $signal_nets($signal) {
    if {[dict exists $nets_before [plain [$net getName]]]} {
      puts $out [join [list signal $signal [plain [$net getName]] [dict get $eco_signal_functions $signal]] \t]
    }
  }
}
puts $out "# net\tname\tloads_before\tloads_after\tlimit"
set changed_nets {}
foreach row $pin_rows {
  lassign $row kind inst pin old new
  foreach name [list $old $new] {
    if {$name ne "-" && [lsearch -exact $changed_nets $name] < 0} {
      lappend changed_nets $name
    }
  }
}
foreach {cell master pins} $eco_cells {
  if {[info exists spare_q($cell)] && [lsearch -exact $changed_nets [$spare_q($cell) getName]] < 0} {
    lappend changed_nets [$spare_q($cell) getName]
  }
}

# Tie nets are constants, which the fanout limit leaves out, as in the base.
set over 0
foreach name [lsort $changed_nets] {
  set net [find_net $name]
  set before [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : 0}]
  set after [load_count $net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set limit tie
  } else {
    set limit $max_fanout
    if {$after > $max_fanout} {
      incr over
    }
  }
  puts $out [join [list net $name $before $after $limit] \t]
}
puts $out "# path\tcell\tthrough\tsetup_slow_ns\thold_fast_ns\thold_slow_ns\tworst_endpoint (placement estimate; - where no path is timed,\n# since hold from clk_spi to clk_core is false in the constraints)"
foreach row $path_rows {
  puts $out [join $row \t]
}
close $out
puts "plan: [llength $changed_nets] nets change, $over over the fanout limit; list in $list_file"
if {$over > 0} {
  fail "$over nets over the fanout limit of $max_fanout"
}
