source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/wire_shapes.tcl

set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/vcs_chip_eco1"}]
set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] ? $::env(ECO_BASE_ODB) : "build/vcs_chip/final.odb"}]
set change_file [expr {[info exists ::env(ECO_CHANGE_NETS)] ? $::env(ECO_CHANGE_NETS) : "$eco_build/change_nets.txt"}]
set started [clock milliseconds]

proc elapsed {} {
  global started
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc read_names {file} {
  if {![file exists $file]} {
    fail "$file not found"
  }
  set source [open $file]
  set names {}
  foreach line [split [read $source] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $source
  return $names
}

foreach file [list $eco_build/edit.odb $base_odb $eco_build/eco1_wires.tcl] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
read_db $eco_build/edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CHANGE NETS
set allowed {}
foreach name [read_names $change_file] {
  dict set allowed $name change
}
dict for {name kind} $allowed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$kind net $name is not in the edited database"
  }
  if {[$net getWire] ne "NULL"} {
    if {$kind eq "change"} {
      fail "change net $name still has a wire in the edited database"
    }
    odb::dbWire_destroy [$net getWire]
  }
}
puts "splice: [dict size $allowed] nets to take the route's wires"

# WIRES
# Each net's wire is encoded again op by op. Junctions refer to the ids of earlier points and vias, which the
# encoder gives anew, so they are mapped.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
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
        set index [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } \
      default {
        fail "net [[$wire getNet] getName]: wire opcode $opcode is not handled"
      }
  }
  return $ops
}

# Junction ids differ between the two encodings, so a wire read back is compared with each junction given by the
# place of the point that it starts from.
proc without_ids {ops} {
  set places {}
  set place {}
  set plain {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      point - point_ext {
        set place [lrange $op 2 3]
        dict set places [lindex $op 1] $place
        lappend plain [lreplace $op 1 1]
      }
      via - tech_via {
        dict set places [lindex $op 1] $place
        lappend plain [lreplace $op 1 1]
      }
      junction - short {
        lappend plain [lreplace $op 1 1 [dict get $places [lindex $op 1]]]
      }
      default {
        lappend plain $op
      }
    }
  }
  return $plain
}

proc find_layer {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name not in the technology"
  }
  return $layer
}

# The router's wires here run as long paths with their vias inside, and the DEF writer then puts two vias on one line
# ("Via2_YX Via1_XY") or a via at the start of a wrapped line, neither of which flow/gds.py counts. The base's wires
# hold one segment, via or patch a path, so each wire is encoded that way, without its pin marks, which the base's
# wires do not have either. The route's shapes are compared with the result below.
proc one_shape_paths {ops} {
  global tech block
  set paths {}
  set layer ""
  set type ROUTED
  set places {}
  set last {}
  set skip_point 0
  foreach op $ops {
    set kind [lindex $op 0]
    switch -- $kind {
      path {
        lassign [lrange $op 1 2] layer type
        set last {}
      }
      junction {
        lassign [lrange $op 2 3] layer type
        set last [dict get $places [lindex $op 1]]
        set skip_point 1
      }
      short {
        # A short starts a path at a point of its own, joined to the junction only through the pin that both touch.
        lassign [lrange $op 2 3] layer type
        set last {}
      }
      point - point_ext {
        set point [lrange $op 2 end]
        dict set places [lindex $op 1] [lrange $point 0 1]
        if {$skip_point} {
          set skip_point 0
          continue
        }
        if {[llength $last] > 0 && [lrange $last 0 1] ne [lrange $point 0 1]} {
          set first [expr {[llength $last] == 3 ? [list point_ext - {*}$last] : [list point - {*}$last]}]
          set second [expr {[llength $point] == 3 ? [list point_ext - {*}$point] : [list point - {*}$point]}]
          lappend paths [list path $layer $type] $first $second
        }
        set last $point
      }
      via - tech_via {
        set via [expr {$kind eq "via" ? [$block findVia [lindex $op 2]] : [$tech findVia [lindex $op 2]]}]
        if {$via eq "NULL"} {
          fail "via [lindex $op 2] is not in the edited database"
        }
        set place [lrange $last 0 1]
        lappend paths [list path $layer $type] [list point - {*}$place] [list $kind - [lindex $op 2]]
        dict set places [lindex $op 1] $place
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set last $place
      }
      rect {
        lappend paths [list path $layer $type] [list point - {*}[lrange $last 0 1]] $op
      }
      iterm - bterm {
      }
      default {
        fail "op $kind in the wire file is not handled"
      }
    }
  }
  return $paths
}

proc encode_wire {net ops} {
  global block tech
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path {
        lassign $args layer type
        $encoder newPath [find_layer $layer] $type
      }
      point {
        lassign $args id x y
        $encoder addPoint $x $y
      }
      point_ext {
        lassign $args id x y extension
        $encoder addPoint $x $y $extension
      }
      via {
        $encoder addVia [$block findVia [lindex $args 1]]
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $args 1]]
      }
      rect {
        $encoder addRect {*}$args
      }
    }
  }
  $encoder end
}

set source [open $eco_build/eco1_wires.tcl]
set spliced {}
set spliced_ops {}
while {[gets $source line] >= 0} {
  lassign $line name routed_ops routed_shapes
  set ops [one_shape_paths $routed_ops]
  if {![dict exists $allowed $name]} {
    fail "the route wrote a wire for $name, which is not a change net"
  }
  set net [$block findNet $name]
  encode_wire $net $ops
  if {[without_ids [wire_ops [$net getWire]]] ne [without_ids $ops]} {

    fail "net $name: the spliced wire does not read back as it was encoded"
  }
  set spliced_shapes [wire_shapes [$net getWire]]
  if {$spliced_shapes ne $routed_shapes} {
    set only_spliced [lmap shape $spliced_shapes {expr {$shape in $routed_shapes ? [continue] : $shape}}]
    set only_routed [lmap shape $routed_shapes {expr {$shape in $spliced_shapes ? [continue] : $shape}}]
    puts "splice: $name: only in the splice [lrange $only_spliced 0 5], only in the route [lrange $only_routed 0 5]"
    fail "net $name: the spliced wire's shapes differ from the route's"
  }
  dict set spliced_ops $name $ops
  dict set spliced $name 1
}
close $source

# ROUTER CHECK AND MINIMUM AREA
# The router's own checker on the change nets' area, as sign-off runs it. The scratch route leaves via stacks with no
# wire of their own on the middle layer, whose two via pads (0.06 um2 on Metal2) are under the rule's 0.144 um2; its
# own checks passed them, and sign-off's check of the first full change (run change-1) found 39. Each such via gets a
# patch of the layer's width and 0.76 um along its direction, centred, then shifted to one side or the other while a
# marker stays there, and any other marker on a change net stops the stage.
proc change_markers {box} {
  global allowed eco_build check_runs
  incr check_runs
  set odb $eco_build/eco1_check.odb
  set report $eco_build/reports/eco1_check_drc_$check_runs.rpt
  write_db $odb
  file delete -force $report
  if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) [file dirname [info script]]/check.tcl \
    > $eco_build/logs/eco1_check_$check_runs.log 2>@1} message]
      || ![file exists $report]} {
    fail "the router's check $check_runs did not run: $message ($eco_build/logs/eco1_check_$check_runs.log)"
  }
  set source [open $report]
  set markers {}
  set type ""
  set nets {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} {
      foreach name $nets {
        if {[dict exists $allowed $name]} {
          lappend markers [list $type $layer $name [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]]
          break
        }
      }
    }
  }
  close $source
  file delete -force $odb
  return $markers
}

set check_runs 0
set x0 ""
dict for {name kind} $allowed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [dbu 10.0]
file mkdir $eco_build/logs
set ::env(CHECK_BOX) "[expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]"
set ::env(CHECK_ODB) $eco_build/eco1_check.odb
file mkdir $eco_build/reports

set placements {{-380 380} {-100 660} {-660 100}}
set patch_try {}
set first_markers ""
for {set round 0} {$round <= 2 * [llength $placements]} {incr round} {
  set ::env(CHECK_REPORT) $eco_build/reports/eco1_check_drc_[expr {$check_runs + 1}].rpt
  set markers [change_markers $::env(CHECK_BOX)]
  if {$first_markers eq ""} {
    set first_markers [llength $markers]
  }
  puts "splice: check $check_runs found [llength $markers] markers on change nets ([elapsed])"
  set open_vias {}
  foreach marker $markers {
    lassign $marker type layer_name name mx0 my0 mx1 my1
    if {$type ne "Min Area"} {
      # A marker of another kind next to a patch of its net moves that patch on.
      set near [dbu 1.0]
      set moved 0
      dict for {via index} $patch_try {
        lassign $via via_net via_layer x y
        if {$via_net eq $name && $via_layer eq $layer_name && $x >= $mx0 - $near && $x <= $mx1 + $near
          && $y >= $my0 - $near && $y <= $my1 + $near} {
          lappend open_vias $via
          set moved 1
        }
      }
      if {!$moved} {
        fail "the router's check finds [join $marker { }] away from any patch"
      }
      continue
    }
    set place ""
    foreach shape [wire_shapes [[$block findNet $name] getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via_name x y
        if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
          set place [list $x $y]
          break
        }
      }
    }
    if {$place eq ""} {
      fail "no via of $name inside the minimum-area marker on $layer_name at [microns $mx0] [microns $my0]"
    }
    lappend open_vias [list $name $layer_name {*}$place]
  }
  if {[llength $open_vias] == 0} {
    break
  }
  foreach via [lsort -unique $open_vias] {
    dict set patch_try $via [expr {[dict exists $patch_try $via] ? [dict get $patch_try $via] + 1 : 0}]
    if {[dict get $patch_try $via] >= [llength $placements]} {
      fail "no patch placement clears the markers at [join $via { }]"
    }
  }
  set touched {}
  dict for {via index} $patch_try {
    lappend touched [lindex $via 0]
  }
  foreach name [lsort -unique $touched] {
    set ops [dict get $spliced_ops $name]
    dict for {via index} $patch_try {
      lassign $via via_net layer_name x y
      if {$via_net ne $name} {
        continue
      }
      set layer [find_layer $layer_name]
      set half [expr {[$layer getWidth] / 2}]
      lassign [lindex $placements $index] low high
      set rect [expr {[$layer getDirection] eq "VERTICAL" ? [list -$half $low $half $high] : [list $low -$half $high $half]}]
      lappend ops [list path $layer_name ROUTED] [list point - $x $y] [list rect {*}$rect]
    }
    encode_wire [$block findNet $name] $ops
  }
}
set other [lsearch -all -inline -not -index 0 $markers "Min Area"]
puts "splice: [dict size $patch_try] minimum-area patches of $first_markers markers; [llength $markers] markers on change nets left"
foreach marker [lrange $markers 0 9] {
  puts "splice: marker [join $marker { }]"
}
if {[llength $markers] > 0} {
  fail "[llength $markers] markers of the router's check are on change nets"
}

dict for {name kind} $allowed {
  set net [$block findNet $name]
  if {![dict exists $spliced $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "$kind net $name has no wire from the route"
  }
}
puts "splice: [dict size $spliced] wires put in ([elapsed])"

# COMPARISON WITH THE BASE
# Every net's wire, op by op as stored, and every special net's boxes, against the base database. Any difference
# outside the change list stops the stage, and so does a net whose pins changed without being listed.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set base_block [[$base_db getChip] getBlock]
puts "splice: base $base_odb read ([elapsed])"

proc raw_wire {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set raw {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  return $raw
}

proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    lappend boxes [$swire getWireType]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $boxes
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set differ {}
set compared 0
foreach net [$block getNets] {
  set name [$net getName]
  set base_net [$base_block findNet $name]
  if {[dict exists $allowed $name]} {
    continue
  }
  incr compared
  if {$base_net eq "NULL"} {
    lappend differ "$name: not in the base"
    continue
  }
  if {[pins_of $net] ne [pins_of $base_net]} {
    lappend differ "$name: pins changed"
  }
  if {[raw_wire [$net getWire]] ne [raw_wire [$base_net getWire]]} {
    lappend differ "$name: wire differs"
  }
  if {[$net isSpecial] != [$base_net isSpecial] || [special_boxes $net] ne [special_boxes $base_net]} {
    lappend differ "$name: special wires differ"
  }
}
foreach base_net [$base_block getNets] {
  if {[$block findNet [$base_net getName]] eq "NULL"} {
    lappend differ "[$base_net getName]: not in the edited database"
  }
}
puts "splice: $compared nets compared with the base, [llength $differ] differ ([elapsed])"
foreach line [lrange $differ 0 19] {
  puts "splice: $line"
}
if {[llength $differ] > 0} {
  fail "[llength $differ] nets outside the change differ from the base"
}

# LAYERS
# Layers of the change nets' wires in the base and after the splice. A layer that only the base wires used still
# changes on the masks, since those wires are taken out.
proc wire_layers {wire} {
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      } else {
        dict set layers [[$path_shape cget -layer] getName] 1
      }
    }
  }
  return $layers
}
set before {}
set after {}
dict for {name kind} $allowed {
  set base_net [$base_block findNet $name]
  if {$base_net ne "NULL"} {
    set before [dict merge $before [wire_layers [$base_net getWire]]]
  }
  set after [dict merge $after [wire_layers [[$block findNet $name] getWire]]]
}
set order [lmap layer [$tech getLayers] {$layer getName}]
puts "splice: base wires of the changed nets on [join [lmap layer $order {expr {[dict exists $before $layer] ? $layer : [continue]}}] {, }]"
puts "splice: spliced wires on [join [lmap layer $order {expr {[dict exists $after $layer] ? $layer : [continue]}}] {, }]"

write_db $eco_build/eco_route.odb
puts "splice: $eco_build/eco_route.odb written ([elapsed])"
