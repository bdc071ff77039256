# NAMES
# Rows give names without the escapes that the database keeps before brackets.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "instance $name not found"
  }
  return $inst
}

# EDIT
# Each row moves one pin from its base net to its new one. Kept cells and tie nets lose the mark for the edit and
# get it back after it, and a pin found on another net than the row's stops the edit.
proc apply_change_rows {rows} {
  set block [ord::get_db_block]
  set kept_insts {}
  set kept_nets {}
  foreach row $rows {
    lassign $row kind inst_name pin old_name new_name
    set inst [find_instance $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    set found [expr {$old eq "NULL" ? "-" : [string map {\\ {}} [$old getName]]}]
    if {$found ne $old_name} {
      fail "$inst_name/$pin is on $found, not on $old_name"
    }
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept_insts $inst
    }
    if {$old ne "NULL" && [$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend kept_nets $old
    }
    set new [find_net $new_name]
    if {$new eq "NULL"} {
      set new [odb::dbNet_create $block $new_name]
    }
    if {[$new isDoNotTouch]} {
      $new setDoNotTouch 0
      lappend kept_nets $new
    }
    $iterm disconnect
    $iterm connect $new
  }
  foreach inst $kept_insts {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
}
