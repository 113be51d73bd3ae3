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
# The flops are split into one vertical slab per chain with equal counts. Each chain snakes
# through its slab in bands of eight rows from north to south, so that it ends at the south
# edge. SDFHx1 has only QN, so every hop inverts the data, which the shift test allows for.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set tie_net [$block findNet scan_si_tie]
  set flops {}
  foreach iterm [$tie_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set box [[$iterm getInst] getBBox]
      lappend flops [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set chain_count [llength $chains]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  set band_height [expr {8 * [ord::microns_to_dbu $::row_height]}]
  set die_top [[$block getDieArea] yMax]

  set report [open $::out/reports/scan_chains.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] in_port out_port
    set slab [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    set bands {}
    foreach flop $slab {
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

    set previous [[$block findBTerm $in_port] getNet]
    foreach flop $order {
      set si [[lindex $flop 0] findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[[lindex $flop 0] findITerm QN] getNet]
    }

    # The RTL ties the scan output low, so its old net and tie cell go.
    set out_bterm [$block findBTerm $out_port]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    remove_dangling_tie $old_net

    puts $report "chain $chain $in_port $out_port flops [llength $order]"
    utl::report "scan: chain $chain from $in_port to $out_port, [llength $order] flops"
  }
  close $report
  remove_dangling_tie $tie_net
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
# Chains 2s and 2s+1 of the top run straight from its scan ports through the two chains of
# the tile of sector s. No top flop sits between port and tile, so no lockup latch is needed.
proc connect_block_chains {pattern} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName] -> sector]} continue
    foreach index {0 1} {
      set chain [expr {2 * $sector + $index}]

      set tile_in [$inst findITerm "scan_in\[$index\]"]
      set old_net [$tile_in getNet]
      $tile_in disconnect
      $tile_in connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
      remove_dangling_tie $old_net

      set port [$block findBTerm "scan_out\[$chain\]"]
      set old_net [$port getNet]
      $port disconnect
      set net [odb::dbNet_create $block "scan_chain_$chain"]
      $port connect $net
      [$inst findITerm "scan_out\[$index\]"] connect $net
      remove_dangling_tie $old_net
    }
  }
}
