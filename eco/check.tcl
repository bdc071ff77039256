# The router's checker on one area of a database, in a session of its own: the checker keeps the design that it read
# first, so a second check in the same session does not see wires changed in between.
read_db $::env(CHECK_ODB)
set box [split $::env(CHECK_BOX) " "]
drt::check_drc -box $box -output_file $::env(CHECK_REPORT) -marker_name check
puts "check: [[[ord::get_db_block] findMarkerCategory check] getMarkerCount] markers"
