# The decoder's getRect takes no Tcl arguments, so a patch's four offsets are read from the wire's data.
proc wire_patch {wire index} {
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

# Every shape of a wire, sorted, segments and patches as layer and box and vias as name and place. The path iterator
# leaves the patches out, so the decoder adds them.
proc wire_shapes {wire} {
  set shapes {}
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
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set x 0
  set y 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [wire_patch $wire [$decoder getJunctionId]] x1 y1 x2 y2
      lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return [lsort $shapes]
}
