# Tile views for the top: abstract LEF, or the Liberty model of one corner

source flow/common.tcl

set view $::env(FLOW_VIEW)

if {$view eq "lef"} {
  load_design $out/3_place.odb SS
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp
  file rename -force $out/$design.lef.tmp $out/$design.lef
} else {
  # Only the one corner is loaded, or the fast model takes the slow clock-to-output.
  load_design $out/3_place.odb [string toupper $view]
  read_flow_constraints
  set_wire_parasitics
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib.tmp
  file rename -force $out/${design}_$view.lib.tmp $out/${design}_$view.lib
}
