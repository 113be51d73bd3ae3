# harrier_tile ECO on the routed database

source flow/common.tcl

load_design $out/7_route.odb
set ::clock_tree_built 1
read_flow_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $out/7_route.spef
}

# Violations on extracted parasitics
set setup_slack [sta::worst_slack_scene [sta::find_scene ss] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene ff] min]
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
utl::report [format "eco: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_count $capacitance_count]

if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_count == 0 && $capacitance_count == 0} {
  file copy -force $out/7_route.odb $out/7_eco.odb
} else {
  error "the routed tile has violations that need an ECO round"
}
