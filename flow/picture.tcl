source [file dirname [info script]]/settings.tcl

read_db $::env(PICTURE_ODB)
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] $::env(PICTURE)
