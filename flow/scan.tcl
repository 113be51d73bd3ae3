# Mux-D scan by database edits: flop swap after floorplan, stitching after global placement

# Swap
# Every DFFHQNx1 becomes an SDFHx1 of the same flavour and name. SE goes to scan_en and SI
# to one tie cell until the chains are stitched.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$::primary_vt] scan_si_tie]
  set tie_net [odb::dbNet_create $block scan_si_tie]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    incr swapped
  }
  utl::report "scan: $swapped flops swapped to SDFHx1"
}

# Stitch
# Flops waiting for a chain are those whose SI still sits on the tie net.
proc unstitched_flops {} {
  set tie_net [[ord::get_db_block] findNet scan_si_tie]
  set flops {}
  foreach iterm [$tie_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set box [[$iterm getInst] getBBox]
      lappend flops [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $flops
}

# A chain snakes through its flops in bands of eight rows from north to south.
proc snake_order {flops} {
  set band_height [expr {8 * [ord::microns_to_dbu $::row_height]}]
  set die_top [[[ord::get_db_block] getDieArea] yMax]
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {($die_top - [lindex $flop 2]) / $band_height}] $flop
  }
  set order {}
  set eastward 0
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Joins the flops in order behind a net and returns the last flop's output net. SDFHx1 has
# only QN, so every hop inverts the data, which the shift test allows for.
proc link_flops {previous order} {
  foreach flop $order {
    set si [[lindex $flop 0] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $flop 0] findITerm QN] getNet]
  }
  return $previous
}

# The RTL ties the scan output low, so its old net and tie cell go.
proc drive_scan_out {out_port net} {
  set out_bterm [[ord::get_db_block] findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  remove_dangling_tie $old_net
}

# The flops are split into one vertical slab per chain with equal counts, and each chain
# snakes through its slab so that it ends at the south edge.
proc stitch_scan_chains {chains {report_mode w} {first_index 0}} {
  set flops [lsort -integer -index 1 [unstitched_flops]]
  set chain_count [llength $chains]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

  set report [open $::out/reports/scan_chains.txt $report_mode]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] in_port out_port
    set slab [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set order [snake_order $slab]
    set last [link_flops [[[ord::get_db_block] findBTerm $in_port] getNet] $order]
    drive_scan_out $out_port $last

    set index [expr {$first_index + $chain}]
    puts $report "chain $index $in_port $out_port flops [llength $order]"
    utl::report "scan: chain $index from $in_port to $out_port, [llength $order] flops"
  }
  close $report
  remove_dangling_tie [[ord::get_db_block] findNet scan_si_tie]
}

proc remove_dangling_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }

  # The synthesized netlist can drive the tied port through a buffer, so the dead cone is
  # removed back to the tie cell. A net that still has a load stops the walk.
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling_tie $input
  }
}

# Chains through hardened blocks
# Chain 2s+i of the top starts at its scan_in port, runs through the top flops nearest to
# scan input i of the tile of sector s, then through a lockup latch into that tile chain,
# and leaves the tile on the top's scan_out port. The latch is open while the clock is low,
# so the tile's first flop takes the top's last bit one cycle after it was launched even if
# the tile's clock arrives later than the top's. The top's share of each chain makes it as
# long as the chains that hold only top flops, which take the rest of them.
proc block_chain_lengths {table} {
  if {![file readable $table]} {
    error "cannot read the tile's chain report $table"
  }
  set handle [open $table]
  set lengths {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)$} $line -> index flops]} {
      dict set lengths $index $flops
    }
  }
  close $handle
  if {[dict size $lengths] == 0} {
    error "$table lists no chain"
  }
  return $lengths
}

proc stitch_block_chains {pattern table top_chains} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lengths [block_chain_lengths $table]

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> sector]} {
      dict set tiles $sector $inst
    }
  }
  set flops [unstitched_flops]
  set total [llength $flops]
  dict for {sector inst} $tiles {
    dict for {index flops_in_tile} $lengths {
      incr total $flops_in_tile
    }
  }
  set chain_count [expr {[dict size $tiles] * [dict size $lengths] + [llength $top_chains]}]
  set target [expr {int(ceil(double($total) / $chain_count))}]
  utl::report "scan: $total flops in $chain_count chains, $target a chain"

  set report [open $::out/reports/scan_chains.txt w]
  foreach sector [lsort -integer [dict keys $tiles]] {
    set inst [dict get $tiles $sector]
    dict for {index flops_in_tile} $lengths {
      set chain [expr {[dict size $lengths] * $sector + $index}]
      set tile_in [$inst findITerm "scan_in\[$index\]"]
      set box [$tile_in getBBox]
      set anchor_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set anchor_y [expr {([$box yMin] + [$box yMax]) / 2}]

      # The top flops nearest to the tile's scan input
      set share [expr {max(0, min($target - $flops_in_tile, [llength [unstitched_flops]]))}]
      set ranked {}
      foreach flop [unstitched_flops] {
        lassign $flop flop_inst x y
        lappend ranked [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $flop]
      }
      set segment {}
      foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$share - 1}]] {
        lappend segment [lindex $entry 1]
      }
      set order [snake_order $segment]
      if {[llength $order] > 1} {
        lassign [lindex $order 0] first first_x first_y
        lassign [lindex $order end] last last_x last_y
        if {abs($first_x - $anchor_x) + abs($first_y - $anchor_y) < abs($last_x - $anchor_x) + abs($last_y - $anchor_y)} {
          set order [lreverse $order]
        }
      }

      set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set old_net [$tile_in getNet]
      $tile_in disconnect
      set latches 0
      if {[llength $order]} {
        set last_net [link_flops $port_net $order]
        set last_flop [lindex $order end 0]
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$::primary_vt] "scan_lockup_$chain"]
        [$latch findITerm D] connect $last_net
        [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $latch_net
        $tile_in connect $latch_net
        $latch setLocation [lindex $order end 1] [lindex $order end 2]
        $latch setPlacementStatus PLACED
        set latches 1
      } else {
        $tile_in connect $port_net
      }
      remove_dangling_tie $old_net

      set tile_out_net [odb::dbNet_create $block "scan_chain_$chain"]
      [$inst findITerm "scan_out\[$index\]"] connect $tile_out_net
      drive_scan_out "scan_out\[$chain\]" $tile_out_net

      puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order] latches $latches block [$inst getName] $index"
      utl::report "scan: chain $chain, [llength $order] top flops, $latches lockup latch, then [$inst getName] chain $index"
    }
  }
  close $report
  stitch_scan_chains $top_chains a [expr {$chain_count - [llength $top_chains]}]
}
