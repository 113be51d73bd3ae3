# Layout picture for the records: the supply straps and upper vias hidden, with an optional
# heat map, from a database given in the environment (DB, PNG, HEAT_MAP).
# openroad -no_init -no_splash -exit scripts/layout_picture.tcl

read_db $::env(DB)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set options [list -resolution [expr {$width / 900.0}]]
foreach hidden {Nets/Power Nets/Ground Layers/M5 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $hidden false]
}
if {[info exists ::env(HEAT_MAP)] && $::env(HEAT_MAP) ne ""} {
  lappend options -display_option [list "Heat Maps/$::env(HEAT_MAP)" true]
}
save_image {*}$options $::env(PNG)
