# Stage 5: clock tree, repair against the tree and legalization

source flow/common.tcl

# Buffers of a net and of the nets below it, through inverters
proc buffer_cone {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} continue
    if {$kind eq "BUF"} {
      lappend found [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[buffer_cone [$output getNet]]
      }
    }
  }
  return $found
}

# Tree figures
# Arrivals are taken at the registers' clock pins the way sign-off takes them, with the
# spread of the port registers around the mean, which the top's budgets rely on.
proc report_tree {stage} {
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }

  lassign [::clock_arrival::measure clk] name pins means
  set handle [open $::out/reports/${stage}_tree.txt w]
  dict for {corner mean} $means {
    set lowest 1.0
    set highest -1.0
    set port_offset 0.0
    dict for {pin corners} $pins {
      set arrival [dict get $corners $corner]
      set lowest [expr {min($lowest, $arrival)}]
      set highest [expr {max($highest, $arrival)}]
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
      }
    }
    foreach {key value} [list mean_latency $mean min_latency $lowest max_latency $highest \
        skew [expr {$highest - $lowest}] port_offset $port_offset] {
      set line [format "%s_%s_ps %.1f" $corner $key [expr {$value * 1e12}]]
      puts $handle $line
      puts "$stage $line"
    }
  }
  puts $handle "registers [dict size $pins]"
  puts $handle "port_registers [dict size $port_registers]"
  close $handle
}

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

# The typical corner is loaded for the clock slew and port register reports.
load_design $out/3_place.odb {SS TT FF}
read_flow_constraints
set_wire_parasitics
source flow/$design/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Reset and scan enable trees
# The old buffers are removed by name, never with an empty list, which would strip every
# buffer in the block.
set block [ord::get_db_block]
set buffers {}
foreach root $fanout_roots {
  if {[string first / $root] < 0} {
    set net [[$block findBTerm $root] getNet]
  } else {
    lassign [split $root /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  }
  lappend buffers {*}[buffer_cone $net]
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
set_max_fanout $fanout_limit [current_design]
estimate_parasitics -placement
repair_design
# The limit served only to shape the trees, so it is lifted again for the clock tree and the reports.
set_max_fanout 100000 [current_design]
repair_timing -setup -setup_margin $tree_setup_margin
detailed_placement

# Tree
# A level's clock.tcl may define clock_tree_before and clock_tree_after for what its tree
# needs around the builder.
repair_clock_inverters
if {[llength [info procs clock_tree_before]]} {
  clock_tree_before
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter -repair_clock_nets
if {[llength [info procs clock_tree_after]]} {
  clock_tree_after
}

# The clock pin stands one M4 track from its neighbours on the east edge, so the net from
# the pin to the root buffer can't keep the doubled spacing that the tree gives its root.
[[$block findBTerm clk] getNet] setNonDefaultRule NULL

# Port budgets
# The SDC is read again once the tree is built and its wires are estimated, so that port
# delays count from the register nearest the registers' mean arrival and the clock is
# propagated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
report_tree 5_cts_built
if {[llength [info procs report_taps]]} {
  report_taps 5_cts_built
}
report_stage 5_cts_built
report_corners 5_cts_built

# Repair
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
global_connect

# Legalization
# No optimize_mirroring, as in the placement stage, since it does not repeat.
detailed_placement
check_placement
estimate_parasitics -placement

check_supplies 5_cts
report_tree 5_cts
if {[llength [info procs report_taps]]} {
  report_taps 5_cts
}
report_stage 5_cts
report_corners 5_cts
save_layout_image 5_cts
write_db $out/5_cts.odb.tmp
file rename -force $out/5_cts.odb.tmp $out/5_cts.odb
