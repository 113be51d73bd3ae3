# Stage 8: fill, final database and netlist, parasitics and timing

source flow/common.tcl

set step $::env(FLOW_STEP)
set ::clock_tree_built 1

if {$step eq "final"} {
  load_design $out/7_eco.odb

  # Fill
  # Plain fillers only, because decap cells placed after routing can break spacing to the
  # wires. Each flavour needs its own, since a gap takes the implant of its neighbours.
  set fillers {}
  foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  check_placement
  check_supplies 8_final

  # Final views of the layout
  # The database and the DEF are written before extraction, which drops the router's patches.
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
  set physical_only [lsort -unique $physical_only]
  write_db $out/8_final.odb.tmp
  write_def $out/8_final.def
  write_verilog -remove_cells $physical_only $out/8_final.v
  file rename -force $out/8_final.odb.tmp $out/8_final.odb

  # Parasitics
  # The kit has one set of extraction rules, and each corner reads the SPEF on its own.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/8_final.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/8_final.spef
  }
  # The SDC follows the parasitics, because its port budgets take the register nearest the
  # mean clock arrival at the time it is read, as sign-off does on the extracted layout.
  read_flow_constraints

  # Figures
  report_stage 8_final
  set handle [open $out/reports/8_final_figures.txt a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {key value} [list \
        setup_wns [sta::worst_slack_scene $scene max] \
        setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
        hold_wns [sta::worst_slack_scene $scene min] \
        hold_tns [sta::total_negative_slack_scene_cmd $scene min]] {
      puts $handle [format "%s_%s_ps %.1f" $corner $key [expr {$value * 1e12}]]
    }
  }
  lassign [::clock_arrival::measure clk] name pins means
  dict for {corner mean} $means {
    set arrivals {}
    dict for {pin corners} $pins {
      lappend arrivals [dict get $corners $corner]
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $handle [format "%s_mean_latency_ps %.1f" $corner [expr {$mean * 1e12}]]
    puts $handle [format "%s_skew_ps %.1f" $corner [expr {$skew * 1e12}]]
  }
  close $handle
  save_layout_image 8_final

} else {
  error "FLOW_STEP must be final, not $step"
}
