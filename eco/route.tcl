source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/wire_shapes.tcl

set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/vcs_chip_eco1"}]
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal3"}]
set change_file [expr {[info exists ::env(ECO_CHANGE_NETS)] ? $::env(ECO_CHANGE_NETS) : "$eco_build/change_nets.txt"}]
set started [clock milliseconds]

proc elapsed {} {
  global started
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# LIBRARIES AND EDITED DEF
# The scratch session reads the DEF, since detailed routing crashed on the edited database read from the .odb.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $sram_cells {
  read_lef $sram_views/lef/$sram.lef
}
read_lef $::env(PLL_LEF)
if {![file exists $eco_build/edit.def]} {
  fail "$eco_build/edit.def not found"
}
read_def $eco_build/edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "eco: DEF read ([elapsed])"

# CHANGE NETS
if {![file exists $change_file]} {
  fail "change net list $change_file not found"
}
set source [open $change_file]
set change {}
foreach line [split [read $source] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "change net $name is not in the edited DEF"
  }
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    fail "change net $name is not a plain signal or clock net"
  }
  dict set change $name $net
}
close $source
if {[dict size $change] == 0} {
  fail "$change_file names no net"
}
dict for {name net} $change {
  if {[$net getWire] ne "NULL"} {
    fail "change net $name still has its wire in the edited DEF"
  }
}
puts "eco: [dict size $change] nets to route"

# OTHER NETS AS SPECIAL WIRES
# Every other signal and clock net becomes special, its routed segments, vias and the router's patches copied as
# special boxes of the same size, so that both routers take them as fixed obstructions and leave them alone. The
# detailed router reads a box of shape type NONE as a path whose ends it extends by half the width, which in the
# first scratch route made false spacing violations 0.1 um beyond held wires' ends at two pins; any other type keeps
# the box as it is.
set vias {}
proc find_via {name} {
  global vias tech block
  if {![dict exists $vias $name]} {
    set via [$tech findVia $name]
    dict set vias $name [expr {$via ne "NULL" ? $via : [$block findVia $name]}]
  }
  return [dict get $vias $name]
}

set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $change [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      odb::dbSBox_create $swire [find_via $name] $x $y COREWIRE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held other nets held as special wires, $boxes boxes ([elapsed])"

# GLOBAL ROUTE
# Only the change nets are left to route, from Metal1 up to the top layer that the change may use. Metal1 is open to
# routing here, unlike in the base flow, since a held wire on Metal2 can cover a spare gate's output pin, whose only
# way out is then along Metal1.
set bottom_layer [expr {[info exists ::env(ECO_BOTTOM_LAYER)] ? $::env(ECO_BOTTOM_LAYER) : "Metal1"}]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
file mkdir $eco_build/reports
set congestion_report $eco_build/reports/eco1_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion_report
puts "eco: global route done ([elapsed])"

# DETAILED ROUTE
# A round must end clean, since no held wire may move to make room.
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
proc detailed_route_change {round} {
  global eco_build route_iterations
  set report $eco_build/reports/eco1_route_drc_$round.rpt
  file delete -force $report
  utl::teeStringBegin
  detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
  set messages [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
  if {[llength $counts] == 0} {
    fail "detailed route round $round printed no violation count"
  }
  set violations [lindex $counts end]
  puts "eco: detailed route round $round ended with $violations violations ([elapsed])"
  if {$violations > 0} {
    fail "detailed route round $round left $violations violations ($report)"
  }
}

detailed_route_change 1

# ANTENNA ROUNDS
# No cell may be added, so antennas are repaired with jumpers alone. A round routes the jumpered nets again, which
# can break the rule elsewhere on them, so rounds go on until check_antennas finds no violating net, up to four.
proc antenna_violations {} {
  utl::teeStringBegin
  check_antennas
  set messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $messages -> count]} {
    fail "check_antennas printed no net count"
  }
  return $count
}

set antenna_rounds 4
set antenna_clean 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [antenna_violations]
  puts "eco: antenna round $round, $violations violating nets ([elapsed])"
  if {$violations == 0} {
    set antenna_clean 1
    break
  }
  repair_antennas -iterations 1 -ratio_margin 10 -jumper_only
  detailed_route_change antenna_$round
}
if {!$antenna_clean} {
  fail "antenna violations remain after $antenna_rounds rounds of jumper repair"
}

# OPENS
# Only the change nets have wires in this session, so their extraction takes seconds, and flow/spef_opens.py must
# find each of them in one piece.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/eco1_change.spef
if {[catch {exec [python_command] [file dirname [info script]]/../flow/spef_opens.py $eco_build/eco1_change.spef --fail \
  2>@ stderr} split]} {
  fail "the change nets' extraction splits nets or cannot be read: $split"
}
puts "eco: the change nets' extraction has no split net ([elapsed])"

# ROUTED NETS
# Every change net with two or more pins must have a wire; the splice and the extraction check it further.
set layers {}
dict for {name net} $change {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$pins > 1 && $wire eq "NULL"} {
    fail "change net $name is not routed"
  }
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      foreach box [[find_via [lindex $shape 1]] getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    } else {
      dict incr layers [lindex $shape 0]
    }
  }
}
dict for {layer count} $layers {
  puts "eco: layer $layer, $count shapes of the change nets"
}

# WIRE FILE
# Each change net's wire as the decoder reads it, and its shapes, against which the splice checks its own encoding.
set decoder [odb::dbWireDecoder]
set output [open $eco_build/eco1_wires.tcl w]
dict for {name net} $change {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set ops {}
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[wire_patch $wire [$decoder getJunctionId]]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } \
      $odb::dbWireDecoder_RULE {
        lappend ops [list rule [[$decoder getRule] getName]]
      } \
      default {
        fail "net $name: wire opcode $opcode is not handled"
      }
  }
  puts $output [list $name $ops [wire_shapes $wire]]
}
close $output
puts "eco: wires of the change nets written to $eco_build/eco1_wires.tcl ([elapsed])"
