# harrier_top clock wires and tree
# The trunk and branches run on M5 to M7. The platform's clock estimate assumes 51 ohm/um,
# while M5 has 19, so the estimate follows that layer to avoid oversizing the tree.
set_wire_rc -clock -layer M5

# Tree
set tree_buffers {BUFx12f_ASAP7_75t_R}
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_cluster_size 20
set tree_cluster_diameter 40
set tree_buffer_master BUFx12f_ASAP7_75t_R
set tree_delay_buffer BUFx4_ASAP7_75t_R
set tree_delay_step_ps 30
set port_register_tolerance_ps 25

# Reset tree
# The top's reset register drives the sector fronts, the weight path, the sorter and the
# out register through an inverter; the stage rebuilds its buffers as a fanout tree.
set fanout_roots {reset_top_reg/QN}
set fanout_limit 10

# Repair against the built tree (ps)
set tree_setup_margin 10
set tree_hold_margin 6

# Hold repair at global route
# With global-route parasitics the resizer routes every net that it changes again, and hold
# repair on the top's 2,800 endpoints had not finished its first pass after 30 minutes. At
# global route the top repairs hold on placement parasitics, and the stage estimates the
# global-route ones again afterwards, so the routed database may keep a few misses for the ECO.
# The hold buffers' nets then have no global route, on which the next incremental route
# crashed (addDirtyNet), so the whole design is routed again first.
if {[info commands ::repair_timing] ne "" && [info commands ::repair_timing_routed] eq ""} {
  rename ::repair_timing ::repair_timing_routed
  proc ::repair_timing {args} {
    if {"-hold" in $args && [info exists ::env(FLOW_STEP)] && $::env(FLOW_STEP) eq "global"} {
      estimate_parasitics -placement
      ::repair_timing_routed {*}$args
      detailed_placement
      global_route -allow_congestion
      estimate_parasitics -global_routing
    } else {
      ::repair_timing_routed {*}$args
    }
  }
}

# Macro clock pins
# The builder puts the tiles and every clock gate on one macro tree and balances it against
# the tiles' insertion delay, which put the top's registers 1.2 ns behind the clock port.
# So the tiles' and SRAMs' clock pins come off the net before the tree is built. The tiles
# then get a trunk of their own up the middle of the spine, with one branch buffer for the
# two tiles of each row, and each SRAM joins the leaf net of the nearest ungated flop.
proc clock_tree_before {} {
  set ::inserted_clock_buffers {}
  # The builder takes the clock gates for macros and clusters them by fours within 196 um,
  # which left 200 um leaf wires and 225 ps of skew. The stage's call gets the registers'
  # clustering for them too.
  rename ::clock_tree_synthesis ::build_clock_tree
  proc ::clock_tree_synthesis {args} {
    ::build_clock_tree {*}$args -macro_clustering_size $::tree_cluster_size \
      -macro_clustering_max_diameter $::tree_cluster_diameter
  }

  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set ::tile_clock_pins {}
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $root} {
      error "[$inst getName] is not clocked by the clock port's net"
    }
    $pin disconnect
    if {[$master getName] in $::macro_cells} {
      lappend ::sram_clock_pins [$inst getName]
    } else {
      lappend ::tile_clock_pins [$inst getName]
    }
  }
  utl::report "clock: [llength $::tile_clock_pins] tile and [llength $::sram_clock_pins] SRAM clock pins off the tree"
}

# The clock port's net reaches the leaf net through buffers and inverters only
proc ungated_clock_net {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc hang_sram {inst root} {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set pin_box [$inst getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach candidate [$block getInsts] {
    if {![string match SDF* [[$candidate getMaster] getName]]} continue
    set net [[$candidate findITerm CLK] getNet]
    set box [$candidate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {$net eq "NULL" || $net eq $root || ![ungated_clock_net $net $root]} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no ungated flop to clock [$inst getName] from"
  }
  $pin connect $best
  utl::report [format "clock: %s on %s, %.1f um from its nearest ungated flop" [$inst getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Mean internal clock latency of the tile at a corner, from its timing view (seconds)
proc tile_insertion {corner} {
  global hard_block_views
  set handle [open [dict get $hard_block_views harrier_tile $corner]]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;.*?values\("([0-9.]+)"}]
    if {![regexp $pattern $text -> value]} {
      error "the tile's $corner view has no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::inserted_clock_buffers $name
  return $net
}

# A chain of delay buffers in front of input pins of one net, placed beside the first
proc delay_chain {pins count name} {
  set box [[[lindex $pins 0] getInst] getBBox]
  set net [[lindex $pins 0] getNet]
  foreach pin $pins {
    $pin disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer ${name}_$index $::tree_delay_buffer [$box xMin] [$box yMin] $net]
  }
  foreach pin $pins {
    $pin connect $net
  }
  return [[[ord::get_db_block] findInst ${name}_0] findITerm A]
}

# Mean clock arrival at SS of a list of sta pins (seconds)
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk ss]} {
      error "no clock arrival at SS on [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $arrival clk ss]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_tree_after {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  foreach name $::sram_clock_pins {
    hang_sram [$block findInst $name] $root
  }

  # Tile trunk and branches
  # A tile row's branch buffer stands on the spine's centre line at the height of the row's
  # clock pins, and the trunk runs from the clock port through one buffer per row.
  set rows {}
  set west 0
  set east [[$block getDieArea] xMax]
  foreach name $::tile_clock_pins {
    set inst [$block findInst $name]
    set box [[$inst findITerm clk] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend rows $y $inst
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] < [[$block getDieArea] xMax] / 2} {
      set west [expr {max($west, [$inst_box xMax])}]
    } else {
      set east [expr {min($east, [$inst_box xMin])}]
    }
  }
  set centre [expr {($west + $east) / 2}]

  # The trunk climbs the spine's centre line from the clock port to the middle of the rows,
  # one buffer about every row pitch, and there splits into a chain to the northern rows and
  # one to the southern rows, so that the last row is half the die away from the split and
  # not the whole die from the port. Each row's trunk buffer feeds the row's branch buffer
  # and the next row's trunk buffer.
  set ys [lsort -integer [dict keys $rows]]
  set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  set pitch [expr {([lindex $ys end] - [lindex $ys 0]) / max(1, [llength $ys] - 1)}]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set steps [expr {max(1, int(ceil(double(abs($middle - $port_y)) / $pitch)))}]
  set net $root
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$port_y + ($middle - $port_y) * $step / $steps}]
    set net [clock_buffer tile_clock_trunk_$step $::tree_buffer_master $centre $y $net]
  }
  set ::tile_trunk_head tile_clock_trunk_1
  set hub $net
  set branches {}
  set north {}
  set south {}
  foreach y $ys {
    if {$y > $middle} {
      lappend north $y
    } else {
      set south [linsert $south 0 $y]
    }
  }
  foreach side {north south} chain [list $north $south] {
    set net $hub
    foreach y $chain {
      set row [llength $branches]
      set net [clock_buffer tile_clock_${side}_$row $::tree_buffer_master $centre $y $net]
      set branch [clock_buffer tile_clock_branch_$row $::tree_buffer_master $centre $y $net]
      foreach inst [dict get $rows $y] {
        [$inst findITerm clk] connect $branch
      }
      lappend branches [list [$block findInst tile_clock_branch_$row] [dict get $rows $y]]
    }
  }
  utl::report "clock: tile trunk of [llength $branches] rows on x [ord::dbu_to_microns $centre] um"

  # Alignment
  # The rows are first brought to the latest one with delay buffers ahead of their branch
  # buffers. Then the tree that is early takes delay buffers at its root until the tiles'
  # registers, a view's insertion delay behind their clock pins, line up with the top's
  # registers at SS. Each round measures again, since a buffer's delay depends on its load.
  set insertion [tile_insertion ss]
  set_propagated_clock [all_clocks]
  set sta_pins {}
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == harrier_tile"] -filter "lib_pin_name == clk"] {
    dict set sta_pins [get_full_name [$pin instance]] $pin
  }
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach entry $branches {
      lassign $entry branch insts
      set pins {}
      foreach inst $insts {
        lappend pins [dict get $sta_pins [string map {\\ ""} [$inst getName]]]
      }
      lappend arrivals [mean_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach entry $branches arrival $arrivals {
      set count [expr {int(round(($latest - $arrival) / ($::tree_delay_step_ps * 1e-12)))}]
      if {$count > 0} {
        delay_chain [list [[lindex $entry 0] findITerm A]] $count [[lindex $entry 0] getName]_delay_$round
        incr added $count
      }
    }
    utl::report [format "clock: round %d, tile rows %.1f to %.1f ps at SS, %d delay buffers" $round \
      [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {$latest * 1e12}] $added]
    if {$added == 0} break
  }
  set tile_pins {}
  foreach entry $branches {
    foreach inst [lindex $entry 1] {
      lappend tile_pins [dict get $sta_pins [string map {\\ ""} [$inst getName]]]
    }
  }
  set tile_head [[$block findInst $::tile_trunk_head] findITerm A]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set top_mean [dict get $means ss]
    set tile_mean [expr {[mean_arrival $tile_pins] + $insertion}]
    set offset [expr {$tile_mean - $top_mean}]
    set count [expr {int(round(abs($offset) / ($::tree_delay_step_ps * 1e-12)))}]
    utl::report [format "clock: round %d, top registers %.1f ps, tile registers %.1f ps at SS, %d delay buffers" \
      $round [expr {$top_mean * 1e12}] [expr {$tile_mean * 1e12}] $count]
    if {$count == 0} break
    if {$offset < 0} {
      set tile_head [delay_chain [list $tile_head] $count tile_clock_delay_$round]
    } else {
      set late {}
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $tile_head} {
          lappend late $iterm
        }
      }
      delay_chain $late $count register_clock_delay_$round
    }
  }

  align_port_registers $root
  remove_open_buffers

  # Repair must not size or remove these, so they are held once their supplies are joined.
  global_connect
  set_dont_touch [get_cells $::inserted_clock_buffers]
}

# Buffers that drive nothing
# A port register group that was delayed in one round and moved up in a later one leaves its
# delay buffer without a load, and taking the tiles' clock pins off the net can do the same
# to a buffer that repair put there before the tree. Such buffers have no parasitics in the
# routed SPEF, so the clock slew check stops on them (seven in top-i). They go, along with
# any buffer that drove only them. The tree builder's load cells keep their open outputs.
proc remove_open_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  while 1 {
    set open {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} continue
        set sinks 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr sinks
          }
        }
        if {$sinks} continue
      }
      lappend open $inst
    }
    if {![llength $open]} break
    foreach inst $open {
      set name [$inst getName]
      lappend removed $name
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      set index [lsearch -exact $::inserted_clock_buffers $name]
      if {$index >= 0} {
        set ::inserted_clock_buffers [lreplace $::inserted_clock_buffers $index $index]
      }
    }
  }
  utl::report "clock: [llength $removed] buffers without a load removed: [lrange $removed 0 9]"
}

# Port registers
# Sign-off holds the registers on port paths within 30 ps of the mean arrival at every
# corner. They sit in the sector fronts, the out register and the chain ends, mostly behind
# their own clock gates. Each group of them, the registers behind one gate or one leaf
# buffer, is brought to the mean at SS: an early group takes delay buffers ahead of its gate
# or leaf buffer, and a late one moves that pin one level up the tree.
proc port_register_pins {} {
  set found {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ni {SE}} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set found [get_full_name [$pin instance]] 1
  }
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $found [get_full_name [$pin instance]]] && [[[$pin instance] cell] name] ne "harrier_tile"} {
      lappend pins $pin
    }
  }
  return $pins
}

# The pin that moves a register's clock: the gate's clock input above it, else the input of
# the buffer that drives its clock pin
proc clock_handle {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set leaf [[$driver getInst] findITerm A]
  for {set depth 0} {$depth < 8 && $driver ne "NULL"} {incr depth} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell findITerm CLK]
    }
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
  return $leaf
}

proc align_port_registers {root} {
  set block [ord::get_db_block]
  set tolerance [expr {$::port_register_tolerance_ps * 1e-12}]
  # Moving a group changes the load on the net above it and so the others' arrivals: on the
  # placement of 7cf1b3e the worst group went 134, 173, 154, 170, 92 and 66 ps from the mean
  # in six rounds and was still moving, so the alignment takes up to twelve.
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means ss]
    set groups {}
    foreach pin [port_register_pins] {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk ss]
      set handle [clock_handle [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
      dict lappend groups $handle $arrival
    }
    set early 0
    set late 0
    set worst 0.0
    dict for {handle arrivals} $groups {
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset < -$tolerance} {
        set count [expr {max(1, int(round(-$offset / ($::tree_delay_step_ps * 1e-12))))}]
        delay_chain [list $handle] $count port_clock_delay_${round}_[incr early]
      } elseif {$offset > $tolerance} {
        set driver [[$handle getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        $handle disconnect
        $handle connect $upper
        incr late
      }
    }
    utl::report [format "clock: round %d, %d port register groups, worst %.1f ps from the mean of %.1f ps at SS, %d delayed, %d moved up" \
      $round [dict size $groups] [expr {$worst * 1e12}] [expr {$mean * 1e12}] $early $late]
    if {$early + $late == 0} break
  }
}
