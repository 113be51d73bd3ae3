# Shift-mode timing of one level's final database at one corner, with scan_en held as the
# shift SDC holds it (on the scan flops' SE pins) and then held at 1 on the port, as the
# shift SDCs did up to release 1.1, which stops every clock gate. A measurement for the run
# records; it judges nothing.
# Run as: FLOW_DESIGN=LEVEL FLOW_OUT=DIR SHIFT_DB=8_final.odb SHIFT_SPEF=8_final.spef
#         SHIFT_CORNER=SS|FF openroad -exit scripts/checks/shift_case.tcl

source flow/common.tcl
source flow/unclocked.tcl

set corner $::env(SHIFT_CORNER)
set ::clock_tree_built 1
load_design $::env(SHIFT_DB) $corner
# The SDC follows the parasitics, because its port budgets take the register nearest the
# mean clock arrival at the time it is read, as sign-off does on the extracted layout.
read_spef $::env(SHIFT_SPEF)
read_constraints $sdc_shift

proc shift_figures {label} {
  set tag "[regsub {^harrier_} $::design {}] $::corner $label"
  puts "FIGURE $tag registers [llength [all_registers -clock_pins]]"
  puts "FIGURE $tag unclocked_registers [llength [unclocked_register_pins]]"
  foreach {side check} {max setup min hold} {
    puts "FIGURE $tag ${check}_worst_slack_ps [format %.1f [worst_slack -$side]]"
    puts "FIGURE $tag ${check}_violating_endpoints [sta::endpoint_violation_count $side]"
  }
  report_checks -path_delay min_max -format end -group_path_count 1
}

shift_figures sdc
set_case_analysis 1 [get_ports scan_en]
shift_figures port_case
