source [file dirname [info script]]/settings.tcl

read_db $::env(PICTURE_ODB)
save_image -width 1600 $::env(PICTURE)
