# Stage 4: global route for congestion

source flow/common.tcl

load_design $out/3_place.odb
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_route -congestion_report_file $out/reports/4_groute_congestion.rpt -allow_congestion
save_layout_image 4_groute_congestion "Routing Congestion"
estimate_parasitics -global_routing
report_stage 4_groute

# Pin access of the blocks
# Every pin of a block must have an access point, or detailed routing will fail on it.
if {[llength $hard_blocks]} {
  utl::teeStringBegin
  pin_access -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*No access point.*$} $messages]
  set handle [open $out/reports/4_groute_pin_access.txt w]
  puts $handle "pins without access point [llength $missing]"
  puts $handle [join $missing \n]
  close $handle
  utl::report "pin access: [llength $missing] pins without access point"
}

write_db $out/4_groute.odb.tmp
file rename -force $out/4_groute.odb.tmp $out/4_groute.odb
