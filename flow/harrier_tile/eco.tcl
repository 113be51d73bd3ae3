# harrier_tile ECO on the routed database
# Timing and electrical repair on extracted parasitics, for what the routed tile still misses.
# Only new and changed cells move, and only their nets are routed again. A clean database
# passes through unchanged.

source flow/common.tcl

# Master, place and nets of every instance
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

proc report_violations {stage} {
  set figures [list \
    setup_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]] \
    hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count]]
  set handle [open $::out/reports/${stage}_violations.txt w]
  foreach {key value} $figures {
    puts $handle "$key $value"
    puts "$stage $key $value"
  }
  close $handle
  return $figures
}

load_design $out/7_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_wire_parasitics
source flow/$design/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells
foreach corner {ss ff} {
  read_spef -corner $corner $out/7_route.spef
}

set found [report_violations 7_eco_before]
if {[dict get $found setup_ps] >= 0 && [dict get $found hold_ps] >= 0 && \
    [dict get $found slew_violations] == 0 && [dict get $found capacitance_violations] == 0} {
  file copy -force $out/7_route.odb $out/7_eco.odb
  return
}

# Repair
# Buffer removal, pin swaps and cloning stay off, so that every change shows as a new or
# resized instance and its nets can be found below.
set before [instance_state]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $tree_hold_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

# Legalization
# Untouched cells are locked, so that only new and resized ones move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Rerouting
# Every net of a new, resized or moved instance loses its wires and is routed again.
set touched {}
dict for {name state} [instance_state] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/reports/7_eco_drc.rpt -verbose 1
global_connect

set violations 0
if {[file exists $out/reports/7_eco_drc.rpt]} {
  set handle [open $out/reports/7_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
utl::report "eco: $violations router violations"
write_db $out/7_eco.odb.tmp
file rename -force $out/7_eco.odb.tmp $out/7_eco.odb

# Parasitics of the patched layout, after the write because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/7_eco.spef
}
report_violations 7_eco_after
set handle [open $out/reports/7_eco_after_violations.txt a]
puts $handle "router_violations $violations"
puts $handle "nets_rerouted [dict size $touched]"
close $handle
