# Hand-off views of harrier_top: block LEF, or the Liberty model of one corner

source flow/common.tcl
source scripts/handoff/common.tcl

set view $::env(HANDOFF_VIEW)
set top $::env(HANDOFF_TOP)
set tile $::env(HANDOFF_TILE)
set handoff $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $work

# The tiles are read from the hand-off's own tile folder.
set hard_block_views [dict create harrier_tile [dict create lef $tile/harrier_tile.lef \
  ss $tile/harrier_tile_ss.lib tt $tile/harrier_tile_tt.lib ff $tile/harrier_tile_ff.lib]]

if {$view eq "lef"} {
  read_db $top/8_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  write_abstract_lef -bloat_occupied_layers $work/$design.lef.raw

  # Supply pins and obstructions
  # The top's supply pins are its M9 straps. The M8 straps also end in pins at the die edge,
  # which the LEF leaves out, since the chip connects on M9 and the M8 stubs lie under the
  # M8 obstruction. Every M9 shape of the top is a supply pin, so M9 gets no obstruction.
  # Each other occupied layer is obstructed over the whole outline rather than the extent
  # of its shapes, so nothing outside may route in the 0.5 um strip that the rows leave.
  set outline [format "%g %g %g %g" 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set lines {}
  set section ""
  set supply 0
  set layer ""
  foreach line [split [read_text $work/$design.lef.raw] \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set section pin
      set supply 0
    } elseif {[regexp {^  END (\S+)} $line]} {
      set section ""
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    }
    if {$section eq "pin" && [regexp {USE (POWER|GROUND) ;} $line]} {
      set supply 1
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "pin" && $supply && $layer ne $top_supply_layer} continue
      if {$section eq "obs" && $layer eq $top_supply_layer} continue
      lappend lines $line
      if {$section eq "obs"} {
        lappend lines "     RECT  $outline ;"
      }
      continue
    }
    if {[regexp {^\s+RECT } $line]} {
      if {$section eq "pin" && $supply && $layer ne $top_supply_layer} continue
      if {$section eq "obs"} continue
    }
    lappend lines $line
  }
  write_text $handoff/$design.lef [join $lines \n]

} else {
  # One corner a session
  # With several corners loaded, the fast model takes the slow corner's clock-to-output.
  set corner [string toupper $view]
  load_design $top/8_final.odb $corner
  set ::clock_tree_built 1

  # The model is written from a copy of the SDC without the clock pin's driver, which
  # write_timing_model would count into every arc. The chip's tree drives that pin.
  set text [read_text $sdc_func]
  if {[regsub -all -line {^set_driving_cell .*\[get_ports clk\]$} $text "" text] != 1} {
    error "$sdc_func has no single set_driving_cell line for clk"
  }
  set copy $work/${design}_func_$view.sdc
  write_text $copy $text

  # The SDC places the port budgets on the tree as extracted, so the SPEF comes first.
  read_spef $top/8_final.spef
  read_constraints $copy
  # scan_en gets its arcs too, at the functional period.
  unset_case_analysis [get_ports scan_en]

  # Slack at every port as sign-off reads it, then without derates for the model's check.
  # write_timing_model leaves the derates out, so the model's arcs are nominal.
  source scripts/handoff/ports.tcl
  write_port_slacks $work/${design}_${view}_derated.ports \
    [list insertion_ps [format %.2f [mean_clock_arrival clk]] {*}[reference_arrivals clk]]
  unset_timing_derate
  write_port_slacks $work/${design}_$view.ports \
    [list insertion_ps [format %.2f [mean_clock_arrival clk]] {*}[reference_arrivals clk]]

  # The model's output tables add the driver's delay into each table load to the arrival
  # that the session measures, so the outputs must carry no load of their own. A load set
  # after the parasitics counts only once they are read again.
  set_load 0 [all_outputs]
  read_spef $top/8_final.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $work/${design}_$view.lib.raw

  # Output arcs with each table load at the pin
  source scripts/handoff/output_arcs.tcl
  set text [output_arcs_measure [read_text $work/${design}_$view.lib.raw] $top/8_final.spef \
    $work/${design}_${view}_outputs.txt]

  # A hard block's Liberty area is its outline, where the model holds the sum of cell areas.
  set die [[ord::get_db_block] getDieArea]
  set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
  if {[regsub -all -line {^(\s+area\s*:\s*)[0-9.eE+-]+} $text "\\1$area" text] != 1} {
    error "the model of $view has no single area line"
  }
  write_text $handoff/${design}_$view.lib $text
}
