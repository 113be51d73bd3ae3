# Final views of the tile for the top: abstract LEF, or the Liberty model of one corner

source flow/common.tcl

set ::clock_tree_built 1

# Each view is written in a session of its own with one corner loaded, because with
# several the fast model takes the slow clock-to-output.
set view $::env(FLOW_VIEW)
if {$view eq "lef"} {
  load_design $out/8_final.odb SS
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp
  file rename -force $out/$design.lef.tmp $out/$design.lef
} else {
  load_design $out/8_final.odb [string toupper $view]

  # The model is written from a copy of the SDC without the clock pin's driver, which
  # write_timing_model would otherwise count into every arc.
  set handle [open $sdc_func]
  set text [read $handle]
  close $handle
  if {[regsub -all -line {^set_driving_cell .*\[get_ports clk\]$} $text "" text] != 1} {
    error "$sdc_func has no single set_driving_cell line for clk"
  }
  set copy $out/views_final_${view}.sdc
  set handle [open $copy w]
  puts $handle $text
  close $handle

  # The derates' share of each arc (flow/model_ocv.tcl) is measured first, on a copy whose
  # ports count from the clock edge, since a port delay with a reference register can't be
  # replaced later in the session.
  source flow/model_ocv.tcl
  if {[regsub -all {\[at_mean_arrival clk\]} $text {[list -clock clk]} plain] != 1} {
    error "$sdc_func has no single \[at_mean_arrival clk\]"
  }
  set plain_copy $out/views_final_${view}_plain.sdc
  set handle [open $plain_copy w]
  puts $handle $plain
  close $handle
  read_spef $out/8_final.spef
  read_constraints $plain_copy
  unset_case_analysis [get_ports scan_en]
  set offsets [model_ocv_offsets]
  model_ocv_report $out/reports/views_final_${view}_ocv.txt $offsets

  read_constraints $copy
  unset_case_analysis [get_ports scan_en]
  # The model's output tables add the driver's delay into each table load to the arrival
  # that the session measures, so the outputs carry no load of their own; a load set after
  # the parasitics counts only once they are read again (as in scripts/handoff/views.tcl).
  set_load 0 [all_outputs]
  read_spef $out/8_final.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib.raw
  set handle [open $out/${design}_$view.lib.raw]
  set model [read $handle]
  close $handle
  set handle [open $out/${design}_$view.lib.tmp w]
  puts -nonewline $handle [model_ocv_apply $model $offsets $view]
  close $handle
  file rename -force $out/${design}_$view.lib.tmp $out/${design}_$view.lib
}
