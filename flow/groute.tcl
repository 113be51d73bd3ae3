# Stage 4: global route for congestion

source flow/common.tcl

load_design $out/3_place.odb
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

utl::teeStringBegin
global_route -congestion_report_file $out/reports/4_groute_congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
  error "global_route printed no congestion report"
}
set handle [open $out/reports/4_groute_overflow.txt w]
puts $handle "overflow $overflow\nmax_horizontal $horizontal\nmax_vertical $vertical"
close $handle
save_layout_image 4_groute_congestion "Routing Congestion"
estimate_parasitics -global_routing
report_stage 4_groute

# Pin access of the blocks
# Every pin of a block must have an access point, or detailed routing will fail on it.
if {[llength $hard_blocks]} {
  utl::teeStringBegin
  pin_access
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*No access point.*$} $messages]
  set handle [open $out/reports/4_groute_pin_access.txt w]
  puts $handle "pins without access point [llength $missing]"
  puts $handle [join [regexp -all -inline -line {^#(?:macro|stdCell)\S+\s+=\s+\d+$} $messages] \n]
  puts $handle [join $missing \n]
  close $handle
  utl::report "pin access: [llength $missing] pins without access point"
}

write_db $out/4_groute.odb.tmp
file rename -force $out/4_groute.odb.tmp $out/4_groute.odb
