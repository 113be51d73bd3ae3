# Holds a placed database to one mode's SDC as written: every name in it matches an object,
# every endpoint and port is constrained, and every register has a clock on its active edge.
# Run as: CHECK_DB=build/LEVEL/3_place.odb CHECK_MODE=func FLOW_DESIGN=LEVEL openroad -exit flow/check_constraints.tcl
# CHECK_PORT_SCAN_CASE=1 adds a bad input, scan_en held at 1 on the port, which stops every
# clock gate; the check must then fail (make LEVEL-constraints-negative).

source flow/common.tcl
source flow/unclocked.tcl

set mode $::env(CHECK_MODE)
load_design $::env(CHECK_DB)
read_constraints [set sdc_$mode]
set report $out/reports/check_constraints_$mode.txt
if {[info exists ::env(CHECK_PORT_SCAN_CASE)] && $::env(CHECK_PORT_SCAN_CASE)} {
  set_case_analysis 1 [get_ports scan_en]
  set report $out/reports/check_constraints_${mode}_port_case.txt
}

check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks \
  -unconstrained_endpoints -no_clock > $report
# check_setup counts a register as clocked when any clock edge reaches it, and behind a
# stopped clock gate the falling edge still does.
set unclocked [unclocked_register_pins]
set registers [llength [all_registers -clock_pins]]
if {[llength $unclocked]} {
  set handle [open $report a]
  puts $handle "[llength $unclocked] of $registers registers have no clock on their active edge:"
  foreach name [lsort $unclocked] {
    puts $handle "  $name"
  }
  close $handle
}
if {[file size $report] > 0} {
  error "check_setup finds unconstrained or unclocked objects in the $mode mode, see $report"
}
utl::report "constraints of the $mode mode checked: $registers registers clocked"
