# A copy of the edited database with two faults outside the change: one held net loses its wire, and another loses
# one of its pins. The route's net list and wires are copied beside it.
set source_dir $::env(SOURCE_DIR)
set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
foreach file {change_nets.txt eco1_wires.tcl} {
  file copy -force $source_dir/$file $bad_dir/$file
}
read_db $source_dir/edit.odb
set block [ord::get_db_block]

set listed {}
foreach file {change_nets.txt} {
  set stream [open $source_dir/$file]
  foreach name [split [read $stream] "\n"] {
    dict set listed [string trim $name] 1
  }
  close $stream
}

set faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $listed [$net getName]] || [llength [$net getITerms]] < 3} {
    continue
  }
  if {[llength $faults] == 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend faults "[$net getName] wire taken out"
  } elseif {[llength $faults] == 1} {
    set iterm [lindex [$net getITerms] end]
    lappend faults "[$net getName] pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] disconnected"
    $iterm disconnect
    break
  }
}
foreach fault $faults {
  puts "fault: $fault"
}
write_db $bad_dir/edit.odb
