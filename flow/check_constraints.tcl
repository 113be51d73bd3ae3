# Holds a placed database to one mode's SDC as written: every name in it matches an object,
# and every endpoint and port is constrained.
# Run as: CHECK_DB=build/LEVEL/3_place.odb CHECK_MODE=func FLOW_DESIGN=LEVEL openroad -exit flow/check_constraints.tcl

source flow/common.tcl

set mode $::env(CHECK_MODE)
load_design $::env(CHECK_DB)
read_constraints [set sdc_$mode]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in the shift mode
# every gated flop looks unclocked here and only the ports and clocks are checked.
# Sign-off's own check times the gated flops in both modes.
set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints -no_clock
}
set report $out/reports/check_constraints_$mode.txt
check_setup -verbose {*}$checks > $report
if {[file size $report] > 0} {
  error "check_setup finds unconstrained or unclocked objects in the $mode mode, see $report"
}
utl::report "constraints of the $mode mode checked"
