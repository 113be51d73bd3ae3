# Name, cell, orientation and place of every instance of a database, one line each
read_db $::env(LIST_DB)
set handle [open $::env(LIST_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
}
close $handle
