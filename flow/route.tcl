# Stages 6 and 7: global route with repair, then detailed route in a session of its own

source flow/common.tcl

set step $::env(FLOW_STEP)

# The tree is built, so the SDC propagates the clock.
set ::clock_tree_built 1

proc report_corners {stage} {
  set handle [open $::out/reports/${stage}_figures.txt a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {key value} [list \
        setup_wns [sta::worst_slack_scene $scene max] \
        setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
        hold_wns [sta::worst_slack_scene $scene min] \
        hold_tns [sta::total_negative_slack_scene_cmd $scene min]] {
      set line [format "%s_%s_ps %.1f" $corner $key [expr {$value * 1e12}]]
      puts $handle $line
      puts "$stage $line"
    }
  }
  close $handle
}

if {$step eq "global"} {
  load_design $out/5_cts.odb
  set_wire_parasitics
  estimate_parasitics -placement
  # The SDC follows the parasitics, because its port budgets take the register nearest the
  # mean clock arrival at the time it is read, as sign-off does on the extracted layout.
  read_flow_constraints
  source flow/$design/clock.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  set_dont_use $dont_use_cells

  # Global route
  global_route -congestion_report_file $out/reports/6_groute_first_congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
  report_stage 6_groute_routed
  report_corners 6_groute_routed

  # Repair with routed parasitics
  # Global-route parasitics read long wires lighter than extraction does: three tile pins
  # that repair saw under the 320 ps limit here ended at up to 379 ps after routing, so slew
  # and capacitance are repaired with a 20% margin. Legalizing takes no optimize_mirroring,
  # as in the placement stage, since it does not repeat.
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $tree_setup_margin
  repair_timing -hold -hold_margin $tree_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # Final guides
  # The incremental routes after repair can leave a few overflowing cells, so the guides for
  # detailed routing come from a fresh route. Congestion is allowed only so that the map can
  # be saved, and any overflow stops the stage.
  set congestion $out/reports/6_groute_congestion.rpt
  file delete -force $congestion
  utl::teeStringBegin
  global_route -congestion_report_file $congestion -allow_congestion -verbose
  set messages [utl::teeStringEnd]
  save_layout_image 6_groute_congestion "Routing Congestion"
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "global_route printed no congestion report"
  }
  if {$overflow > 0} {
    error "global route overflows by $overflow, see $congestion and $out/6_groute_congestion.png"
  }

  # Antennas
  # The kit's technology LEF has no antenna rules, so the check is expected to be empty and
  # no diodes are inserted.
  check_antennas -report_file $out/reports/6_groute_antennas.txt

  global_connect
  check_placement
  estimate_parasitics -global_routing
  check_supplies 6_groute
  report_stage 6_groute
  report_corners 6_groute
  set handle [open $out/reports/6_groute_figures.txt a]
  puts $handle "overflow $overflow"
  close $handle
  write_db $out/6_groute.odb.tmp
  file rename -force $out/6_groute.odb.tmp $out/6_groute.odb

} elseif {$step eq "detailed"} {
  load_design $out/6_groute.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Net names
  # Verilog gives instances and nets one name space, and the top's lockup latches and the
  # buffers that its scripts create share their names with their output nets. The SPEF reader
  # then takes such a net's nodes for pins of the instance and drops its parasitics: top-r's
  # ECO stage read 7_route.spef with over 1,000 such warnings (STA-1652), saw setup at +5.3 ps
  # where the final extraction gives -57.3 ps, and left 43 slew violations on the weight
  # bridges' nets. Such nets are renamed before the database and the SPEF are written.
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  utl::report "detailed route: $renamed nets renamed"

  # Detailed route
  # top-q's route fell to 24 violations by its eighth iteration and then stayed between 21
  # and 35 (rect-only on M4 and M5) up to the 26th, at 1.7 minutes an iteration; the tile
  # ends clean by its seventh. The route ends after the 30th iteration, and the markers are
  # written every fourth iteration, so that a stalled route shows where it stands.
  detailed_route -output_drc $out/reports/7_route_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter 30 -verbose 1
  check_antennas -report_file $out/reports/7_route_antennas.txt

  set violations 0
  if {[file exists $out/reports/7_route_drc.rpt]} {
    set handle [open $out/reports/7_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  utl::report "detailed route: $violations violations"
  write_db $out/7_route.odb.tmp
  file rename -force $out/7_route.odb.tmp $out/7_route.odb

  # Parasitics for the ECO stage
  # Extraction drops the router's patches, so it follows the write.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/7_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/7_route.spef
  }
  # The SDC follows the parasitics, because its port budgets take the register nearest the
  # mean clock arrival at the time it is read, as sign-off does on the extracted layout.
  read_flow_constraints
  report_stage 7_route
  report_corners 7_route
  set handle [open $out/reports/7_route_figures.txt a]
  puts $handle "router_violations $violations"
  close $handle

} else {
  error "FLOW_STEP must be global or detailed, not $step"
}
