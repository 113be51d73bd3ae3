# harrier_top clock wires and tree
# The trunk and branches run on M5 to M7. The platform's clock estimate assumes 51 ohm/um,
# while M5 has 19, so the estimate follows that layer to avoid oversizing the tree.
set_wire_rc -clock -layer M5

# Leaf trees
set tree_buffers {BUFx12f_ASAP7_75t_R}
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_cluster_size 20
set tree_cluster_diameter 40

# Trunk, branches and taps
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_segment_um 80
set trunk_rule clock_trunk
set tile_clock_buffer BUFx12f_ASAP7_75t_R
set cluster_buffer BUFx12f_ASAP7_75t_R
set cluster_um 40
set cluster_size 12
set target_share 0.9
set late_group_ps 25
set sram_clock_buffer BUFx4_ASAP7_75t_R

# Delay steps
# A BUFx2 that drives the next one of a chain takes about 25 ps at SS and 13 ps at FF.
set delay_buffer BUFx2_ASAP7_75t_R
set delay_step_ps {ss 25.0 tt 18.0 ff 13.0}

# SRAM clock lead at FF (ps)
# The macro needs 50 ps of hold on address, enable and data, 55 ps with the typical view's
# derate, so its clock runs this far ahead of the registers that launch them.
set sram_clock_lead_ps 60.0

# Scan runs reordered by clock arrival
set scan_window 64

# Tap report limits (ps)
set port_register_limit_ps 47.2
set register_slew_limit_ps 60.0
set sram_slew_limit_ps 227.0
set register_skew_limit_ps 80.0

# Reset and scan enable trees
# The top's reset register drives the sector fronts, the weight path, the sorter and the
# out register through an inverter, and scan_en every flop and tile. Placement leaves
# scan_en as one chain of buffers that takes 12.5 ns at SS to reach its last flops, so the
# stage rebuilds both as fanout trees.
set fanout_roots {reset_top_reg/QN scan_en}
set fanout_limit 10

# Repair against the built tree (ps)
set tree_setup_margin 10
set tree_hold_margin 6

# Hold repair at global route
# With global-route parasitics the resizer routes every net that it changes again, and hold
# repair on the top's 2,800 endpoints had not finished its first pass after 30 minutes. At
# global route the top first repairs hold on placement parasitics. The hold buffers' nets
# then have no global route, on which the next incremental route crashed (addDirtyNet), so
# the whole design is routed again.
# On the fresh route's parasitics the input registers of the sector fronts, whose clocks
# come behind the fronts' gates up to 126 ps after the reference register of the port
# budgets, still missed hold by 31.8 ps at SS (top-s, 6_groute), and the routed database
# missed by 30.1 ps, so that the ECO stage inserted 527 hold buffers and routed 1,398 nets
# again. A second pass repairs them on the fresh route's parasitics (a trial on top-r's
# database: 229 buffers in 221 s, hold +6.3 ps at SS and +6.1 ps at FF), and the design is
# routed again once more for the stage's own steps.
if {[info commands ::repair_timing] ne "" && [info commands ::repair_timing_routed] eq ""} {
  rename ::repair_timing ::repair_timing_routed
  proc ::repair_timing {args} {
    if {"-hold" in $args && [info exists ::env(FLOW_STEP)] && $::env(FLOW_STEP) eq "global"} {
      estimate_parasitics -placement
      ::repair_timing_routed {*}$args
      detailed_placement
      global_route -allow_congestion
      estimate_parasitics -global_routing
      ::repair_timing_routed {*}$args -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
      detailed_placement
      global_route -allow_congestion
      estimate_parasitics -global_routing
    } else {
      ::repair_timing_routed {*}$args
    }
  }
}

# Floorplan of the tree
# Tile rows are found from the tiles' places, row 0 at the north. Each row owns a band of
# the die from the middle of the channel above it to the middle of the channel below, and
# every top register and clock gate in that band hangs on the row's tap.
proc clock_floorplan {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set halo [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
  set rows {}
  set ::clock_keepouts {}
  set ::tile_insts {}
  set ::sram_insts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] in $::macro_cells} {
      lappend ::sram_insts $inst
    } else {
      lappend ::tile_insts $inst
      dict lappend rows [$box yMin] $inst
    }
  }

  set west [$die xMin]
  set east [$die xMax]
  foreach inst $::tile_insts {
    set box [$inst getBBox]
    if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  set ::clock_spine_x [expr {($west + $east) / 2}]

  set ::clock_rows {}
  set bottoms [lsort -integer -decreasing [dict keys $rows]]
  set previous_low [$die yMax]
  foreach bottom $bottoms next [lrange $bottoms 1 end] {
    set tiles [dict get $rows $bottom]
    set top [[[lindex $tiles 0] getBBox] yMax]
    set band_low [expr {$next eq "" ? [$die yMin] : ($bottom + [[[lindex [dict get $rows $next] 0] getBBox] yMax]) / 2}]
    lappend ::clock_rows [dict create tiles $tiles centre [expr {($bottom + $top) / 2}] \
      band_high $previous_low band_low $band_low]
    set previous_low $band_low
  }
  utl::report [format "clock: %d tile rows, spine centre line at x %.3f um" [llength $::clock_rows] \
    [ord::dbu_to_microns $::clock_spine_x]]
}

proc row_of_y {y} {
  set index 0
  foreach row $::clock_rows {
    if {$y >= [dict get $row band_low]} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# A point inside a macro's halo moves sideways to the nearer edge, east on a tie.
proc clear_point {point} {
  lassign $point x y
  foreach box $::clock_keepouts {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      set x [expr {$x - $x_low < $x_high - $x ? $x_low : $x_high}]
    }
  }
  return [list $x $y]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Corners of a path of the given length between two points. Where the points are closer,
# the path makes an eastward detour, so that every branch of a level has the same length.
proc branch_path {from to length} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set east [expr {max($from_x, $to_x) + max(0, $length - [distance $from $to]) / 2}]
  return [list $from [list $east $from_y] [list $east $to_y] $to]
}

# Points at equal steps along a path, the last at its end
proc path_points {corners count} {
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + [distance $a $b]}]
  }
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set left [expr {double($length) * $step / $count}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set piece [distance $a $b]
      if {$left <= $piece || $b eq [lindex $corners end]} {
        set share [expr {$piece > 0 ? min(1.0, $left / $piece) : 0.0}]
        lappend points [clear_point [list \
          [expr {int(round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $share))}] \
          [expr {int(round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $share))}]]]
        break
      }
      set left [expr {$left - $piece}]
    }
  }
  return $points
}

# A buffer centred on a point, driven from a net, driving a new net of the same name
proc clock_buffer {name master point input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $cell $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[lindex $point 0] - [$cell getWidth] / 2}] \
    [expr {[lindex $point 1] - [$cell getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::inserted_clock_buffers $name
  return $net
}

proc buffer_chain {name points input} {
  set net $input
  set index 0
  foreach point $points {
    set net [clock_buffer ${name}_[incr index] $::trunk_buffer $point $net]
    lappend ::trunk_nets $net
    lappend ::trunk_buffers [[$net getFirstOutput] getInst]
  }
  return $net
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the instances of some pins, clear of the macros
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [inst_point [$iterm getInst]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [clear_point [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]]
}

# Trunk and symmetric tree
# The trunk climbs the spine's centre line from the clock pin to the split midway between
# the two hubs, one for the northern and one for the southern half of the rows. Each level
# below (split to hub, hub to tap) has branches of one length and one buffer count.
proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set segment [ord::microns_to_dbu $::trunk_segment_um]
  set x $::clock_spine_x
  set ::trunk_nets {}
  set ::trunk_buffers {}

  set taps {}
  foreach row $::clock_rows {
    lappend taps [clear_point [list $x [dict get $row centre]]]
  }
  set half [expr {[llength $::clock_rows] / 2}]
  set halves [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]]
  set hubs {}
  foreach members $halves {
    set sum 0
    foreach tap $members {
      incr sum [lindex $tap 1]
    }
    lappend hubs [clear_point [list $x [expr {$sum / [llength $members]}]]]
  }
  set split [clear_point [list $x [expr {([lindex $hubs 0 1] + [lindex $hubs 1 1]) / 2}]]]

  # Trunk
  set start [list $x [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 2.0]}]]
  set root [[$block findBTerm clk] getNet]
  set net [clock_buffer clock_trunk_0 $::trunk_buffer $start $root]
  lappend ::trunk_nets $net
  lappend ::trunk_buffers [$block findInst clock_trunk_0]
  set path [list $start [list $x [lindex $split 1]] $split]
  set count [expr {max(1, int(ceil(double([distance $start $split]) / $segment)))}]
  set split_net [buffer_chain clock_trunk [path_points $path $count] $net]
  set ::split_net_name [$split_net getName]

  # Split to hubs
  set length [expr {max([distance $split [lindex $hubs 0]], [distance $split [lindex $hubs 1]])}]
  set count [expr {max(1, int(ceil(double($length) / $segment)))}]
  set hub_nets {}
  foreach hub $hubs side {north south} {
    lappend hub_nets [buffer_chain clock_$side [path_points [branch_path $split $hub $length] $count] $split_net]
  }

  # Hubs to taps
  # The middle row of a half stands level with its hub, so its branch is all detour and
  # needs at least one buffer before the tap.
  set length 0
  foreach members $halves hub $hubs {
    foreach tap $members {
      set length [expr {max($length, [distance $hub $tap])}]
    }
  }
  set count [expr {max(2, int(ceil(double($length) / $segment)))}]
  set ::tap_nets {}
  set ::row_branch_nets {}
  set row 0
  foreach members $halves hub $hubs hub_net $hub_nets {
    foreach tap $members {
      set first [llength $::trunk_nets]
      lappend ::tap_nets [buffer_chain clock_row${row}_branch [path_points [branch_path $hub $tap $length] $count] $hub_net]
      lappend ::row_branch_nets [lrange $::trunk_nets $first end]
      incr row
    }
  }
  set ::tap_points $taps

  # The port's net keeps the default rule (see the stage script). The doubled spacing holds
  # on every clock layer, since the global router takes no layer range per net. The width
  # stays each layer's minimum: the kit's deck forbids even multiples of it (M4.W.3 to
  # M7.W.3), the next legal one is three times, and top-r's route left rect-only violations
  # at every M4 and M5 via of the doubled trunk that it could not clear.
  create_ndr -name $::trunk_rule -spacing {M4:M7 *2}
  foreach net $::trunk_nets {
    assign_ndr -ndr $::trunk_rule -net [$net getName]
  }
  utl::report [format "clock: trunk and branches of %d buffers, split at %.1f um, hubs at %.1f and %.1f um" \
    [llength $::trunk_nets] [ord::dbu_to_microns [lindex $split 1]] \
    [ord::dbu_to_microns [lindex $hubs 0 1]] [ord::dbu_to_microns [lindex $hubs 1 1]]]
}

# Taps
# Each tap drives a buffer beside each tile's clock pin, a root for the row's ungated
# registers and a root for its clock gates, each root with one level of cluster buffers.
# The builder makes the leaf trees below every gate.
proc build_taps {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set ::row_roots {}
  set ::tile_buffers {}
  set ::gate_rows {}
  set ::leaf_nets {}

  set registers {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict for {row gate} [split_gate $inst] {
        dict lappend gates $row [$gate findITerm CLK]
        dict set ::gate_rows [$gate getName] $row
      }
    } else {
      dict lappend registers [row_of_y [lindex [inst_point $inst] 1]] $iterm
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend ::leaf_nets [[$inst findITerm GCLK] getNet]
    }
  }

  set row 0
  foreach row_info $::clock_rows tap $::tap_nets point $::tap_points {
    foreach inst [dict get $row_info tiles] {
      regexp $::tile_sector_pattern [$inst getName] -> sector
      set pin [$inst findITerm clk]
      set net [clock_buffer clock_tile_$sector $::tile_clock_buffer [clear_point [pin_point $pin]] $tap]
      $pin connect $net
      dict set ::tile_buffers [$inst getName] clock_tile_$sector
    }
    foreach kind {registers gates} {
      if {![dict exists [set $kind] $row]} continue
      set net [clock_buffer clock_row${row}_$kind $::tree_root_buffer $point $tap]
      dict set ::row_roots $row $kind clock_row${row}_$kind
      set clusters [sink_clusters [dict get [set $kind] $row]]
      set index 0
      foreach members $clusters {
        set cluster [clock_buffer clock_row${row}_${kind}_[incr index] $::cluster_buffer [centre_of $members] $net]
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $cluster
        }
      }
      utl::report "clock: row $row, [llength [dict get [set $kind] $row]] $kind in [llength $clusters] clusters"
    }
    incr row
  }
}

# Gates across rows
# A gate whose registers lie in several rows' bands hangs on the row with most of them and
# gets a copy for each other row, beside that row's share of the registers, so that every
# leaf tree stays inside its row. A gate placed far from its registers moves beside them
# (placement had put some of the out register's gates two rows away). Returns the gates by
# row.
proc split_gate {gate} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend sinks [row_of_y [lindex [inst_point [$iterm getInst]] 1]] $iterm
      }
    }
  }
  if {[dict size $sinks] == 0} {
    return [dict create [row_of_y [lindex [inst_point $gate] 1]] $gate]
  }
  set main ""
  dict for {row members} $sinks {
    if {$main eq "" || [llength $members] > [llength [dict get $sinks $main]]} {
      set main $row
    }
  }
  set gates [dict create $main $gate]
  set centre [centre_of [dict get $sinks $main]]
  if {[distance $centre [inst_point $gate]] > [ord::microns_to_dbu $::cluster_um]} {
    set cell [$gate getMaster]
    $gate setLocation [expr {[lindex $centre 0] - [$cell getWidth] / 2}] [expr {[lindex $centre 1] - [$cell getHeight] / 2}]
    incr ::moved_gates
  }
  dict for {row members} $sinks {
    if {$row == $main} continue
    set name [$gate getName]_row$row
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$output getName]_row$row]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set point [centre_of $members]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    set cell [$gate getMaster]
    $copy setLocation [expr {[lindex $point 0] - [$cell getWidth] / 2}] [expr {[lindex $point 1] - [$cell getHeight] / 2}]
    $copy setPlacementStatus PLACED
    dict set gates $row $copy
    lappend ::split_gates $name
  }
  return $gates
}

# Clusters
# A row's gates, and its ungated registers, are grouped by squares of the cluster size, and
# a full square is split along x, so that each cluster buffer drives a few nearby sinks.
proc sink_clusters {iterms} {
  set size [ord::microns_to_dbu $::cluster_um]
  set squares {}
  foreach iterm $iterms {
    lassign [inst_point [$iterm getInst]] x y
    dict lappend squares [list [expr {$x / $size}] [expr {$y / $size}]] [list $x $iterm]
  }
  set clusters {}
  dict for {square members} $squares {
    set members [lsort -integer -index 0 $members]
    set count [expr {int(ceil(double([llength $members]) / $::cluster_size))}]
    set share [expr {int(ceil(double([llength $members]) / $count))}]
    for {set first 0} {$first < [llength $members]} {incr first $share} {
      set cluster {}
      foreach member [lrange $members $first [expr {$first + $share - 1}]] {
        lappend cluster [lindex $member 1]
      }
      lappend clusters $cluster
    }
  }
  return $clusters
}

# Boundary wires across the tiles
# Each in_* wire crosses the western tile from the port buffer at the pin to the input
# register at the spine's west edge, and each out_* wire the eastern tile from the out
# register to the port buffer. No cell can stand over a tile, so a buffer that repair puts
# on such a wire is legalized off it: top-p's hold repair sent in_data[701] to [703] into
# the south margin and back (137 ps at SS, setup -22.1 ps). The wires are kept whole from
# the tree on, and repair puts its delay on the short nets at either end. Since repair can
# no longer buffer them, each wire's driver is made strong enough for the routed wire:
# top-q's global route read up to 37 fF on them, which an INVx1 or BUFx2 drove with up to
# 594 ps of slew against 320.
set boundary_drivers {BUF BUFx6f INV INVx4}

proc strong_driver {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_([RLS]+)$} $name -> kind flavour]} {
    return
  }
  set master [[ord::get_db] findMaster "[dict get $::boundary_drivers $kind]_ASAP7_75t_$flavour"]
  if {$master ne "NULL" && [$master getWidth] > [[$inst getMaster] getWidth]} {
    $inst swapMaster $master
  }
}

proc hold_boundary_wires {} {
  set block [ord::get_db_block]
  set held 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(in|out)_} [$bterm getName] -> direction] || [$bterm getNet] eq "NULL"} continue
    set port_net [$bterm getNet]
    if {$direction eq "in"} {
      foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {![[$buffer getMaster] isSequential] && [llength [$port_net getITerms]] == 1} {
          set output [$buffer findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            [$output getNet] setDoNotTouch 1
            strong_driver $buffer
            incr held
          }
        }
      }
    } else {
      set driver [$port_net getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      if {[[$buffer getMaster] isSequential] || $input eq "NULL" || [$input getNet] eq "NULL"} continue
      [$input getNet] setDoNotTouch 1
      set wire_driver [[$input getNet] getFirstOutput]
      if {$wire_driver ne "NULL"} {
        strong_driver [$wire_driver getInst]
      }
      incr held
    }
  }
  utl::report "clock: $held boundary wires across the tiles kept whole"
}

# Scan enable pin
# The scan_en tree's root net ran 72 um from the pin to its first buffer (top-s), since
# port buffering leaves out inputs under case analysis and the CTS stage rebuilds the tree
# from the pin. The hand-off Liberty model then put scan_en 12.6 ps (SS) and 5.5 ps (FF)
# from the database's own timing at the pin, against a 5 ps tolerance. A buffer at the pin
# drives the tree, so that the pin's net is short and the wire sits behind a timing arc.
set scan_enable_pin_buffer BUFx12f_ASAP7_75t_R

proc buffer_scan_enable_pin {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  set port_net [$bterm getNet]
  set cell [[ord::get_db] findMaster $::scan_enable_pin_buffer]
  set buffer [odb::dbInst_create $block $cell scan_en_pin_buffer]
  set tree_net [odb::dbNet_create $block scan_en_pin_tree]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$cell getWidth] / 2}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  utl::report "clock: scan_en drives its tree through a buffer at the pin"
}

proc clock_tree_before {} {
  set ::inserted_clock_buffers {}
  set block [ord::get_db_block]
  hold_boundary_wires
  buffer_scan_enable_pin
  set root [[$block findBTerm clk] getNet]

  # Macro clock pins
  # The tiles and SRAMs come off the net, so that the builder sees only registers and gates.
  clock_floorplan
  foreach inst [concat $::tile_insts $::sram_insts] {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $root} {
      error "[$inst getName] is not clocked by the clock port's net"
    }
    $pin disconnect
  }

  build_clock_trunk
  set ::split_gates {}
  set ::moved_gates 0
  build_taps
  utl::report "clock: [llength $::split_gates] gate copies for registers in other rows, $::moved_gates gates moved to their registers"

  # The builder moves the drivers of the nets that it is given towards their sinks, which
  # took row roots into the SRAM stack and gates into other rows' bands. They are held
  # until the trees are built.
  set ::held_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $::inserted_clock_buffers || [string match ICG* [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend ::held_insts $inst
      }
    }
  }

  # The builder makes trees only below the listed nets, and leaves the trunk as it is. It
  # takes the clock gates for macros, so they get the registers' clustering too.
  set names {}
  foreach net $::leaf_nets {
    lappend names [$net getName]
  }
  set ::leaf_net_names [join $names " "]
  rename ::clock_tree_synthesis ::build_clock_tree
  proc ::clock_tree_synthesis {args} {
    ::build_clock_tree {*}$args -clk_nets $::leaf_net_names \
      -macro_clustering_size $::tree_cluster_size -macro_clustering_max_diameter $::tree_cluster_diameter
  }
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

# A chain of delay buffers in front of one input pin, placed beside its instance
proc delay_chain {pin count name} {
  set point [inst_point [$pin getInst]]
  set net [$pin getNet]
  $pin disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set net [clock_buffer ${name}_$index $::delay_buffer $point $net]
  }
  $pin connect $net
}

# OpenSTA names carry no escapes, while the database keeps the netlist's backslashes.
proc sta_pin {iterm} {
  return [sta::get_port_pin_error pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc pin_arrival {iterm corner} {
  set pin [sta_pin $iterm]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
}

proc delay_step {corner} {
  return [expr {[dict get $::delay_step_ps $corner] * 1e-12}]
}

# Register groups
# A group is the set of registers behind one clock gate, or a row's ungated registers. Its
# handle is the gate's clock pin or the row root's input, where delay can be added.
proc clock_groups {pins} {
  set block [ord::get_db_block]
  set roots {}
  dict for {row kinds} $::row_roots {
    dict for {kind name} $kinds {
      dict set roots $name $row
    }
  }
  set owner {}
  set groups {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set trail {}
    set key ""
    while {$key eq ""} {
      if {[dict exists $owner [$net getName]]} {
        set key [dict get $owner [$net getName]]
        break
      }
      lappend trail [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set key unknown
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        if {![dict exists $::gate_rows $name]} {
          dict set ::gate_rows $name [row_of_y [lindex [inst_point $inst] 1]]
        }
        set key [list $name [dict get $::gate_rows $name] [$inst findITerm CLK]]
      } elseif {[dict exists $roots $name]} {
        set key [list $name [dict get $roots $name] [$inst findITerm A]]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set key unknown
      }
    }
    foreach name $trail {
      dict set owner $name $key
    }
    dict lappend groups $key $pin
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc measure_tree {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  return [list $pins $means]
}

proc group_means {pins groups corner} {
  set found {}
  dict for {key members} $groups {
    if {$key eq "unknown"} continue
    set values {}
    foreach pin $members {
      lappend values [dict get $pins $pin $corner]
    }
    dict set found $key [mean $values]
  }
  return $found
}

# Target
# Every group is brought to one arrival at SS, the one that the target share of the
# registers reach before any delay is added, but no earlier than the latest group less
# the late group limit. The few later groups stay where they are.
proc clock_target {pins groups} {
  set ranked {}
  dict for {key value} [group_means $pins $groups ss] {
    lappend ranked [list $value [llength [dict get $groups $key]]]
  }
  set total 0
  foreach entry $ranked {
    incr total [lindex $entry 1]
  }
  set ranked [lsort -real -index 0 $ranked]
  set floor [expr {[lindex $ranked end 0] - $::late_group_ps * 1e-12}]
  set reached 0
  foreach entry $ranked {
    incr reached [lindex $entry 1]
    if {$reached >= $::target_share * $total} {
      return [expr {max([lindex $entry 0], $floor)}]
    }
  }
}

# Tile pins
# Each tile's buffer takes the latest point of its row's branch from which the tile's
# registers, a view's insertion delay behind the pin, are at least a step ahead of the
# target, and delay buffers make up the rest. The hubs above serve three rows and keep
# only their branches.
proc place_tile_sources {target} {
  set insertion [tile_insertion ss]
  set step [delay_step ss]
  set block [ord::get_db_block]
  foreach row_info $::clock_rows nets $::row_branch_nets {
    foreach inst [dict get $row_info tiles] {
      set buffer [$block findInst [dict get $::tile_buffers [$inst getName]]]
      set late [expr {[pin_arrival [$inst findITerm clk] ss] + $insertion - $target}]
      set source [lindex $nets end]
      foreach upper [lreverse [lrange $nets 0 end-1]] {
        if {$late <= -$step} break
        set late [expr {$late - ([net_arrival $source ss] - [net_arrival $upper ss])}]
        set source $upper
      }
      if {$source ne [lindex $nets end]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $source
      }
      utl::report [format "clock: %s from %s, %.1f ps from the target at SS" \
        [$inst getName] [$source getName] [expr {$late * 1e12}]]
    }
  }
}

proc net_arrival {net corner} {
  set driver [$net getFirstOutput]
  return [pin_arrival $driver $corner]
}

# Balance
# Each group and tile is brought to the target by delay buffers at its handle. Nothing moves
# up the tree, so the other groups' loads stay as they were, and the second round only adds
# what the first one missed.
proc balance_clock_groups {target} {
  set block [ord::get_db_block]
  set step [delay_step ss]
  set insertion [tile_insertion ss]
  for {set round 1} {$round <= 2} {incr round} {
    lassign [measure_tree] pins means
    set groups [clock_groups $pins]
    set group_mean [group_means $pins $groups ss]
    set values [dict values $group_mean]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set tile_arrival {}
    foreach inst $::tile_insts {
      dict set tile_arrival [$inst getName] [expr {[pin_arrival [$inst findITerm clk] ss] + $insertion}]
    }

    # Rows first, at the gates' root, then each gate
    set added 0
    set row_shift {}
    dict for {row kinds} $::row_roots {
      if {![dict exists $kinds gates]} continue
      set latest -1.0
      dict for {key value} $group_mean {
        if {[lindex $key 1] == $row && ![string match *_registers [lindex $key 0]]} {
          set latest [expr {max($latest, $value)}]
        }
      }
      set count [expr {max(0, int(floor(($target - $latest) / $step + 0.5)))}]
      dict set row_shift $row $count
      if {$count > 0} {
        delay_chain [[$block findInst [dict get $kinds gates]] findITerm A] $count clock_row${row}_delay_$round
        incr added $count
      }
    }
    set index 0
    dict for {key value} $group_mean {
      lassign $key name row handle
      set count [expr {int(floor(($target - $value) / $step + 0.5))}]
      if {[string match ICG* [[[$handle getInst] getMaster] getName]] && [dict exists $row_shift $row]} {
        set count [expr {$count - [dict get $row_shift $row]}]
      }
      if {$count > 0} {
        delay_chain $handle $count clock_group_delay_${round}_[incr index]
        incr added $count
      }
    }
    dict for {name arrival} $tile_arrival {
      set count [expr {int(floor(($target - $arrival) / $step + 0.5))}]
      if {$count > 0} {
        set buffer [$block findInst [dict get $::tile_buffers $name]]
        delay_chain [$buffer findITerm A] $count [$buffer getName]_delay_$round
        incr added $count
      }
    }
    utl::report [format "clock: balance round %d, %d groups %.1f to %.1f ps, tiles %.1f to %.1f ps at SS, target %.1f ps, %d delay buffers" \
      $round [dict size $group_mean] [expr {$low * 1e12}] [expr {$high * 1e12}] \
      [expr {[tcl::mathfunc::min {*}[dict values $tile_arrival]] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}[dict values $tile_arrival]] * 1e12}] [expr {$target * 1e12}] $added]
    if {$added == 0} break
  }
}

# SRAM clocks
# Each SRAM gets a buffer beside its clock pin, fed from the latest point of its row's
# branch that is early enough, and delay buffers for the rest of the way to the lead.
proc launching_registers {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set found {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set found [get_full_name [$pin instance]] 1
  }
  return [dict keys $found]
}

proc sram_launch_arrival {inst pins corner} {
  set launchers [launching_registers $inst]
  set values {}
  dict for {pin corners} $pins {
    if {[get_full_name [$pin instance]] in $launchers} {
      lappend values [dict get $corners $corner]
    }
  }
  return [list [llength $launchers] [mean $values]]
}

proc lead_sram_clocks {} {
  set block [ord::get_db_block]
  set ::sram_rows {}
  foreach inst $::sram_insts {
    set pin [$inst findITerm clk]
    set row [row_of_y [lindex [pin_point $pin] 1]]
    dict set ::sram_rows [$inst getName] $row
    set net [clock_buffer [string map {. _} [$inst getName]]_clock $::sram_clock_buffer \
      [clear_point [pin_point $pin]] [lindex $::tap_nets $row]]
    $pin connect $net
  }

  set step [delay_step ff]
  lassign [measure_tree] pins means
  foreach inst $::sram_insts {
    set row [dict get $::sram_rows [$inst getName]]
    lassign [sram_launch_arrival $inst $pins ff] launchers launch
    set target [expr {$launch - $::sram_clock_lead_ps * 1e-12}]
    set arrival [pin_arrival [$inst findITerm clk] ff]
    set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    set nets [lindex $::row_branch_nets $row]
    set source [lindex $nets end]
    set reach [net_arrival $source ff]
    foreach net [lreverse [lrange $nets 0 end-1]] {
      if {$arrival <= $target} break
      set arrival [expr {$arrival - ($reach - [net_arrival $net ff])}]
      set reach [net_arrival $net ff]
      set source $net
    }
    if {$source ne [lindex $nets end]} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $source
    }
    set count [expr {int(floor(($target - $arrival) / $step + 0.5))}]
    if {$count > 0} {
      delay_chain [$buffer findITerm A] $count [$buffer getName]_delay
    }
    utl::report [format "clock: %s from %s, %d launching registers at %.1f ps at FF, clock about %.1f ps, %d delay buffers" \
      [$inst getName] [$source getName] $launchers [expr {$launch * 1e12}] \
      [expr {($arrival + max(0, $count) * $step) * 1e12}] $count]
  }
}

# Scan order
# The chains were stitched by place, so a hop often ran from an early group to a later one
# and missed hold at FF. Each run of up to scan_window consecutive top flops of a chain is
# ordered latest clock first, so that every hop inside it runs from a later clock to an
# earlier one and only the hop between runs can miss. The runs stay where they were, so
# the chains keep their length and ends and barely grow. Each scan input is joined to the
# previous flop's own output net, and a buffer left without a load goes afterwards.
# The scan inputs of the next chain element (a flop's SI, a lockup latch's D or a scan_out
# port) that a net reaches, through buffers that repair may have put there
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          lappend found $iterm
        } elseif {[string match BUF* $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# The top flops of a chain from its scan input port, up to its first other element
proc scan_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [string match *BTerm* [lindex $loads 0]]} break
    set inst [[lindex $loads 0] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $chain
}

proc order_scan_by_arrival {} {
  lassign [measure_tree] pins means
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners ff]
  }
  set block [ord::get_db_block]
  set hops 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set chain [scan_chain $bterm]
    for {set first 0} {$first < [llength $chain]} {incr first $::scan_window} {
      set run [lrange $chain $first [expr {$first + $::scan_window - 1}]]
      set input [[[lindex $run 0] findITerm SI] getNet]
      set loads [scan_loads [[[lindex $run end] findITerm QN] getNet]]
      if {[llength $loads] != 1} continue
      set ready 1
      foreach flop $run {
        if {![dict exists $arrival [$flop getName]]} {
          set ready 0
        }
      }
      if {!$ready} continue
      set ranked {}
      foreach flop $run {
        lappend ranked [list [dict get $arrival [$flop getName]] $flop]
      }
      set previous $input
      foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set flop [lindex $entry 1]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
      foreach term $loads {
        $term disconnect
        $term connect $previous
      }
      incr hops [llength $run]
    }

    # The chain must still hold the same flops
    if {[lsort [scan_chain $bterm]] ne [lsort $chain]} {
      error "scan chain from [$bterm getName] changed its flops while being ordered"
    }
  }
  utl::report "clock: $hops scan hops ordered by clock arrival in runs of $::scan_window"
}

# Field-enable registers
# A tile's field-enable registers stand beside its pins and reach them through one AND gate,
# so at FF they set the earliest arrival of almost every wt_data pin. On top-x they were
# clocked 11.3 to 53.6 ps before their tile's mean at FF, and the pins saw -22.6 ps, while
# the SRAM output register reached no pin before +48.5 ps (runs/broadcast_window.rst). Each
# register's functional loads get a chain of delay buffers behind its output, as many steps
# as bring the register's clock at FF, plus the chain, to enable_lag_ps after the tile's
# mean. The scan input of its chain successor stays on the register's own net.
# Delaying the control gates' clocks instead took the registers 100 to 125 ps after the mean
# at SS (the steps are longer there), which raised the top's skew at SS from 65.4 to
# 134.6 ps, and through a scan chain end gave port registers 89.0 ps from the mean against
# 47.17 ps (trial on top-x's placement).
set enable_lag_ps 10.0
set enable_register_pattern {^u_weights\.g_tile\\?\[([0-9]+)\\?\]\.g_field\\?\[[0-9]+\\?\]\.field_enable_reg$}

proc delay_enable_nets {} {
  set block [ord::get_db_block]
  set step [delay_step ff]
  set insertion [tile_insertion ff]
  set master [[ord::get_db] findMaster $::delay_buffer]
  lassign [measure_tree] pins means
  set tile_means {}
  foreach inst $::tile_insts {
    regexp $::tile_sector_pattern [$inst getName] -> sector
    dict set tile_means $sector [expr {[pin_arrival [$inst findITerm clk] ff] + $insertion}]
  }
  set added 0
  set registers 0
  set lowest 1.0
  set highest -1.0
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set flop [$iterm getInst]
    if {![regexp $::enable_register_pattern [$flop getName] -> sector]} continue
    set lag [expr {[dict get $corners ff] - [dict get $tile_means $sector]}]
    set lowest [expr {min($lowest, $lag)}]
    set highest [expr {max($highest, $lag)}]
    incr registers
    set count [expr {max(0, int(ceil(($::enable_lag_ps * 1e-12 - $lag) / $step)))}]
    if {!$count} continue
    set output [[$flop findITerm QN] getNet]
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
        lappend loads $load
      }
    }
    set net $output
    set point [inst_point $flop]
    for {set index 1} {$index <= $count} {incr index} {
      set name "[string map {\\ ""} [$flop getName]]_delay_$index"
      set name [string map {. _ [ _ ] _} $name]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
        [expr {[lindex $point 1] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend ::enable_delay_buffers $name
    }
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    incr added $count
  }
  if {!$registers} {
    error "clock: no field-enable register found"
  }
  utl::report [format "clock: %d field-enable registers clocked %.1f to %.1f ps from their tile's mean at FF, %d delay buffers" \
    $registers [expr {$lowest * 1e12}] [expr {$highest * 1e12}] $added]
}

proc clock_tree_after {} {
  # The trees are legalized before they are measured, so that the delay buffers balance the
  # places that the cells keep. Legalizing afterwards had spread the skew from 63 to 94 ps.
  foreach inst $::held_insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  lassign [measure_tree] pins means
  set target [clock_target $pins [clock_groups $pins]]
  place_tile_sources $target
  balance_clock_groups $target
  set ::enable_delay_buffers {}
  delay_enable_nets
  lead_sram_clocks
  order_scan_by_arrival
  remove_open_buffers

  # Repair must not size or remove these, so they are held once their supplies are joined.
  global_connect
  set_dont_touch [get_cells $::inserted_clock_buffers]
  set_dont_touch [get_cells $::enable_delay_buffers]
}

# Buffers that drive nothing
# Taking the tiles' clock pins off the net can leave a buffer that repair put there before
# the tree without a load. Such buffers have no parasitics in the routed SPEF, so the clock
# slew check stops on them. They go, along with any buffer that drove only them. The tree
# builder's load cells keep their open outputs.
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

# Tap report
# For each tap and corner: the registers' arrivals, the port registers' worst distance from
# the mean of all top registers, and each tile's registers (pin arrival plus the view's
# insertion delay) against the row's mean. Below the split, nothing is shared between a
# northern and a southern row, so the derate applies to that part of both clock paths.
proc port_registers {} {
  set found {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set found [get_full_name [$pin instance]] 1
  }
  return $found
}

proc pin_slew {pin corner} {
  sta::set_cmd_scene [sta::find_scene $corner]
  return [expr {[get_property $pin slew_max] * 1e-12}]
}

proc report_taps {stage} {
  set block [ord::get_db_block]
  lassign [measure_tree] pins means
  set ports [port_registers]
  set groups [clock_groups $pins]
  set rows {}
  dict for {key members} $groups {
    foreach pin $members {
      if {$key eq "unknown"} {
        set row [row_of_y [lindex [inst_point [[sta::sta_to_db_pin $pin] getInst]] 1]]
      } else {
        set row [lindex $key 1]
      }
      dict lappend rows $row $pin
    }
  }
  set split [[$block findNet $::split_net_name] getFirstOutput]

  set handle [open $::out/reports/${stage}_taps.txt w]
  set lines {}
  foreach corner {ss tt ff} {
    set mean [dict get $means $corner]
    set insertion [tile_insertion $corner]
    set lowest 1.0
    set highest -1.0
    set port_offset 0.0
    for {set row 0} {$row < [llength $::clock_rows]} {incr row} {
      set values {}
      set row_port 0.0
      foreach pin [dict get $rows $row] {
        set arrival [dict get $pins $pin $corner]
        lappend values $arrival
        if {[dict exists $ports [get_full_name [$pin instance]]]} {
          set row_port [expr {max($row_port, abs($arrival - $mean))}]
        }
      }
      set row_mean [mean $values]
      set lowest [expr {min($lowest, [tcl::mathfunc::min {*}$values])}]
      set highest [expr {max($highest, [tcl::mathfunc::max {*}$values])}]
      set port_offset [expr {max($port_offset, $row_port)}]
      set tiles {}
      foreach inst [dict get [lindex $::clock_rows $row] tiles] {
        lappend tiles [format %+.1f [expr {([pin_arrival [$inst findITerm clk] $corner] + $insertion - $row_mean) * 1e12}]]
      }
      set tap [net_arrival [lindex $::tap_nets $row] $corner]
      set line [format "tap %d %s registers %d tap_ps %.1f mean_ps %.1f min_ps %.1f max_ps %.1f port_offset_ps %.1f tiles_ps %s" \
        $row $corner [llength $values] [expr {$tap * 1e12}] [expr {$row_mean * 1e12}] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
        [expr {$row_port * 1e12}] [join $tiles /]]
      if {$corner eq "ss"} {
        set below [expr {$row_mean - [pin_arrival $split ss]}]
        append line [format " below_split_ps %.1f" [expr {$below * 1e12}]]
      }
      if {$corner eq "tt"} {
        set slew 0.0
        set over 0
        foreach pin [dict get $rows $row] {
          set value [pin_slew $pin tt]
          set slew [expr {max($slew, $value)}]
          if {$value > $::register_slew_limit_ps * 1e-12} {
            incr over
          }
        }
        append line [format " slew_ps %.1f slew_over_limit %d" [expr {$slew * 1e12}] $over]
      }
      lappend lines $line
    }
    lappend lines [format "all %s registers %d mean_ps %.1f skew_ps %.1f port_offset_ps %.1f skew_met %s port_offset_met %s" \
      $corner [dict size $pins] [expr {$mean * 1e12}] [expr {($highest - $lowest) * 1e12}] [expr {$port_offset * 1e12}] \
      [expr {($highest - $lowest) * 1e12 <= $::register_skew_limit_ps ? "yes" : "no"}] \
      [expr {$port_offset * 1e12 <= $::port_register_limit_ps ? "yes" : "no"}]]
  }

  foreach inst $::sram_insts {
    set pin [$inst findITerm clk]
    set slew 0.0
    foreach corner {ss tt ff} {
      set slew [expr {max($slew, [pin_slew [sta_pin $pin] $corner])}]
    }
    set line [format "sram %s tap %d slew_ps %.1f slew_met %s" [$inst getName] [row_of_y [lindex [pin_point $pin] 1]] \
      [expr {$slew * 1e12}] [expr {$slew * 1e12 <= $::sram_slew_limit_ps ? "yes" : "no"}]]
    foreach corner {ss tt ff} {
      lassign [sram_launch_arrival $inst $pins $corner] launchers launch
      append line [format " %s_lead_ps %.1f" $corner [expr {($launch - [pin_arrival $pin $corner]) * 1e12}]]
    }
    lappend lines $line
  }
  foreach line $lines {
    puts $handle $line
    puts "$stage $line"
  }
  close $handle
}
