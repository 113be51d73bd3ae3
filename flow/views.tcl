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

  # The model is written from a copy of the SDC without the clock pin's driver, which
  # write_timing_model would otherwise count into every arc.
  set handle [open $sdc_func]
  set text [read $handle]
  close $handle
  if {[regsub -all -line {^set_driving_cell .*\[get_ports clk\]$} $text "" text] != 1} {
    error "$sdc_func has no single set_driving_cell line for clk"
  }
  set copy $out/views_${view}.sdc
  set handle [open $copy w]
  puts $handle $text
  close $handle
  read_constraints $copy
  unset_case_analysis [get_ports scan_en]
  set_wire_parasitics
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib.tmp
  file rename -force $out/${design}_$view.lib.tmp $out/${design}_$view.lib
}
