# ECO on the routed database
# Timing and electrical repair on extracted parasitics, for what the routed level still misses.
# Only new and changed cells move, and only their nets are routed again. A clean database
# passes through unchanged.

source flow/common.tcl

# Master and place of every instance, and the pins of every signal net
proc layout_state {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc report_violations {stage} {
  set figures [list \
    setup_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
    hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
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
set_wire_parasitics
source flow/$design/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells
foreach corner {ss ff} {
  read_spef -corner $corner $out/7_route.spef
}
# The SDC follows the parasitics, because its port budgets take the register nearest the
# mean clock arrival at the time it is read, as sign-off does on the extracted layout.
read_flow_constraints

# Level settings
# A level's own flow/LEVEL/eco.tcl may define eco_setup, run here before any change, and
# eco_before, run after the flavour swaps (see "Level changes" below).
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
  if {[llength [info procs eco_setup]]} {
    eco_setup
  }
}

# Flavour swaps
# A cell and its twin of the other threshold flavour share their layout but for the implant,
# so a swap on the routed database moves no wire. Before any repair that needs routing, the
# R cells on the worst setup paths and the drivers of slew violations become L cells, and a
# round that costs hold below half its margin is taken back. Cells that the flow marks
# dont_touch (the top's clock structure) keep their masters: top-s's ECO stage stopped with
# ODB-0368 on clock_group_delay_1_90_2, a delay cell of the top's clock that a hold path
# named.
proc fast_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name {_L} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc slow_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name {_R} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# Hold misses take the other way: L cells on the failing paths become R cells, and a round
# that costs setup below zero is taken back.
proc hold_swap_round {margin_ps} {
  set chosen [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max [expr {$margin_ps * 1e-12 / [sta::time_ui_sta 1.0]}]] {
    if {[$end slack] >= $margin_ps * 1e-12} continue
    foreach pin [[$end path] pins] {
      set instance [$pin instance]
      if {$instance eq "NULL" || $instance eq [sta::top_instance]} continue
      set inst [sta::sta_to_db_inst $instance]
      if {[$inst isDoNotTouch]} continue
      if {[slow_twin $inst] ne "NULL"} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  set setup_before [sta::worst_slack_cmd max]
  set masters {}
  dict for {name inst} $chosen {
    lappend masters $inst [$inst getMaster]
    $inst swapMaster [slow_twin $inst]
  }
  if {[sta::worst_slack_cmd max] < min($setup_before, 0.0)} {
    foreach {inst master} $masters {
      $inst swapMaster $master
    }
    return -1
  }
  return [dict size $chosen]
}

proc swap_round {margin_ps} {
  set block [ord::get_db_block]
  set chosen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max [expr {$margin_ps * 1e-12 / [sta::time_ui_sta 1.0]}]] {
    if {[$end slack] >= $margin_ps * 1e-12} continue
    foreach pin [[$end path] pins] {
      set instance [$pin instance]
      if {$instance eq "NULL" || $instance eq [sta::top_instance]} continue
      set inst [sta::sta_to_db_inst $instance]
      if {[$inst isDoNotTouch]} continue
      if {[fast_twin $inst] ne "NULL"} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [[get_pins $name] net]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[$inst isDoNotTouch]} continue
      if {[fast_twin $inst] ne "NULL"} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  set hold_before [sta::worst_slack_cmd min]
  set masters {}
  dict for {name inst} $chosen {
    lappend masters $inst [$inst getMaster]
    $inst swapMaster [fast_twin $inst]
  }
  set hold_after [sta::worst_slack_cmd min]
  if {$hold_after < min($hold_before, $::tree_hold_margin * 1e-12 / 2)} {
    foreach {inst master} $masters {
      $inst swapMaster $master
    }
    return -1
  }
  return [dict size $chosen]
}

# Wire widths of non-default rules
# The kit's deck forbids a width that is an even multiple of the layer's minimum (M4.W.3 to
# M7.W.3), and where such a wire meets a via on M4 or M5 the router leaves rect-only
# violations that it cannot clear: top-r's route, whose trunk rule doubled the width on M4 to
# M7, kept 87 of them on the trunk's nets after its fourth iteration. Such a rule keeps its
# spacing and takes each layer's minimum width, and its nets are routed again below.
proc legal_rule_widths {} {
  set block [ord::get_db_block]
  set changed {}
  foreach rule [$block getNonDefaultRules] {
    set fixed 0
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set minimum [$layer getWidth]
      set width [$layer_rule getWidth]
      if {$width > $minimum && $width % $minimum == 0 && ($width / $minimum) % 2 == 0} {
        $layer_rule setWidth $minimum
        incr fixed
      }
    }
    if {$fixed} {
      lappend changed [$rule getName]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] in $changed} {
      lappend nets $net
    }
  }
  utl::report "eco: [llength $changed] non-default rules take their layers' minimum widths,\
    [llength $nets] nets to route again"
  return $nets
}
set rule_nets [legal_rule_widths]

# Violations
# Only setup and hold misses that the swaps leave start a round. A round for three slew
# violations on the routed tile moved cells into a flop's pin access, the router stopped
# with DRT-1231, and the route after it ended with 313 violations, so slew and capacitance
# misses that the swaps leave go to sign-off's list.
set found [report_violations 7_eco_before]
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set count 0
  if {[dict get $found setup_ps] < 3.0 || [dict get $found slew_violations] > 0} {
    set count [swap_round 3.0]
  }
  set hold_count 0
  if {[dict get $found hold_ps] < 1.0} {
    set hold_count [hold_swap_round 1.0]
  }
  if {$count <= 0 && $hold_count <= 0} break
  incr swapped [expr {max($count, 0) + max($hold_count, 0)}]
  set found [report_violations 7_eco_swapped]
  if {[dict get $found setup_ps] >= 3.0 && [dict get $found slew_violations] == 0 && [dict get $found hold_ps] >= 1.0} break
}
utl::report "eco: $swapped cells swapped to their twins of the other flavour"

# Level changes
# eco_before changes the routed database before the repair and returns how many cells it
# added or changed. The layout is recorded first, so that those cells are legalized and
# their nets routed again with the repair's. The incremental global route starts before it:
# a net created before the start gets no guides, and top-t's and top-u's delay buffers before
# a clock gate drove their gate over a net that was never routed (eco_port_delay_1_1).
lassign [layout_state] cells_before nets_before
global_route -start_incremental
set level_changes 0
if {[llength [info procs eco_before]]} {
  set level_changes [eco_before]
}
if {$level_changes} {
  set found [report_violations 7_eco_level]
}
if {[dict get $found setup_ps] >= 0 && [dict get $found hold_ps] >= 0 && ![llength $rule_nets] && \
    !$level_changes} {
  if {$swapped} {
    write_db $out/7_eco.odb
  } else {
    file copy -force $out/7_route.odb $out/7_eco.odb
    file mtime $out/7_eco.odb [clock seconds]
  }
  utl::report "eco: no timing to repair, [dict get $found slew_violations] slew and\
    [dict get $found capacitance_violations] capacitance violations left"
  set handle [open $out/reports/7_eco_after_violations.txt w]
  dict for {key value} $found {
    puts $handle "$key $value"
  }
  puts $handle "cells_swapped $swapped"
  puts $handle "nets_rerouted 0"
  close $handle
  exit
}

# Rounds
# The SDC's port budgets take the register nearest the mean clock arrival when it is read, and
# the level's hook moves clock arrivals after that read. On top-v the stage read its SDC with
# u_out.errors[15]_reg as that register, its hook then took one delay buffer out in front of
# twelve gates, and the final SPEF read afresh, as sign-off reads it, chose
# u_weights.sram_data[503]_reg, whose clock shares less of its path with the sector fronts'
# registers: in_data[587] into sector 9's data_low[11]_reg then missed hold by 19.5 ps at SS,
# where the stage had seen it met. After its extraction the stage reads the SDC again; where
# that reads a setup or hold miss, a second round repairs, legalizes, routes and extracts again.
define_process_corner -ext_model_index 0 X
set rerouted 0
for {set round 1} {$round <= 2} {incr round} {
  # Repair
  # Buffer removal, pin swaps and cloning stay off to keep the patch small. Slew and
  # capacitance keep a 5% margin: top-u's sign-off found 6 slew pins up to 337.3 ps against
  # 320 ps after this stage had left one.
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $tree_hold_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

  # Legalization
  # Untouched cells are locked, so that only new and resized ones move.
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && \
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
  # A net loses its wires and is routed again when its pins changed, or when one of its cells
  # is new, resized or moved.
  lassign [layout_state] cells_after nets_after
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $rule_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  # Clock rules of the tree builder
  # The tree builder gives its root and gate nets a rule of doubled spacing (CTS_NDR_*). The
  # routing stage routes them under that rule and ends clean, but the router of this stage,
  # reading the same wires back, marks their pin-access segments on M2 that stand 18 to 27 nm
  # from a neighbour or the M2 rail, within the rule's 36 nm and clear of the layer's 18 nm:
  # top-u's ECO route ended with 470 markers, 425 of them such spacing on clock nets at the
  # west tiles' pin edge and beside the SRAM stack, on wires byte-identical to the routing
  # stage's (clknet_0_g_sector[4].u_front.high_clock, 27 nm from the VDD rail at y = 305.38
  # um), and it ripped up the nets around them until DRT-1231 stopped it on a pin that the
  # patch had not touched. The rules are taken off those nets here, so that the router holds
  # the layers' own spacing, as sign-off's rule check does; the trunk's rule stays.
  proc drop_tree_rules {} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
        $net setNonDefaultRule NULL
        incr dropped
      }
    }
    utl::report "eco: $dropped nets of the tree builder take the default rule"
  }
  drop_tree_rules

  # Detailed route
  # The router can stop with DRT-1231 on a pin of a net that the patch did not touch. That
  # net loses its wires too and the route starts again, at most three times. As in the routing
  # stage, the route ends after its 30th iteration.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/7_eco_drc.rpt -droute_end_iter 30 \
      -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || ![llength $pins]} {
      error "detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set touched [$net getName] $net
      utl::report "eco: $pin had no access point, [$net getName] is routed again"
    }
    global_route -start_incremental
    global_route -end_incremental
  }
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

  # Parasitics of the patched layout, after the write because extraction drops the router's
  # patches
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/7_eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/7_eco.spef
  }

  # The SDC read again on the extracted layout, as sign-off reads it
  catch {array unset ::clock_arrival::chosen}
  read_flow_constraints
  set found [report_violations 7_eco_after]
  incr rerouted [dict size $touched]
  if {[dict get $found setup_ps] >= 0 && [dict get $found hold_ps] >= 0} break
  if {$round < 2} {
    utl::report "eco: round $round leaves setup [dict get $found setup_ps] ps and hold\
      [dict get $found hold_ps] ps on the SDC read again, a second round follows"
    lassign [layout_state] cells_before nets_before
    global_route -start_incremental
  }
}
set handle [open $out/reports/7_eco_after_violations.txt a]
puts $handle "router_violations $violations"
puts $handle "nets_rerouted $rerouted"
puts $handle "rule_nets_rerouted [llength $rule_nets]"
puts $handle "rounds [expr {min($round, 2)}]"
close $handle
