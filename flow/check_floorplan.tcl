# Holds a placed database to the level's floorplan and scan settings
# Run as: CHECK_DB=build/LEVEL/3_place.odb FLOW_DESIGN=LEVEL openroad -exit flow/check_floorplan.tcl

source flow/common.tcl

read_physical_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}
set report [open $out/reports/check_floorplan.txt w]

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# Cells and taps over the core less the blocks and SRAMs.
set used 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set blocked [expr {$blocked + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {$used / $free_area}]
puts $report [format "utilization %.3f of %.3f at most" $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.3f is over %.3f" $utilization $utilization_limit]
}

# Placement status
# Every instance is placed, and every block or SRAM lies inside the die and clear of the others.
set macros {}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances are not placed, for example [lrange $unplaced 0 2]"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] is not inside the die"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Pins: side, layer and order
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name has no shape"
    continue
  }
  set rule {}
  foreach {pattern side layer} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $side $layer]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no rule"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set actual_side [pin_side $bterm]
  set actual_layer [[$box getTechLayer] getName]
  if {$actual_side ne [lindex $rule 0] || $actual_layer ne [lindex $rule 1]} {
    fail "pin $name is on the $actual_side edge on $actual_layer, not [lindex $rule 0] on [lindex $rule 1]"
  }
  incr pins_checked
}
puts $report "pins checked $pins_checked"

# Pin order
# Where the level lists pin groups, they run from north to south in that order, and the bits
# of a bus in ascending order.
if {[info exists pin_groups]} {
  set order [ports_matching $pin_groups]
  set previous_y [expr {[$die yMax] + 1}]
  set previous_name ""
  foreach name $order {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $previous_y} {
      fail "pin $name is not south of $previous_name"
    }
    set previous_y $y
    set previous_name $name
  }
  puts $report "pin order checked over [llength $order] pins"
}

# Tiles, SRAMs and keep-outs
# Tile row r holds sector 2r (west, R0) and 2r+1 (east, MY), row 0 at the north. The SRAMs
# are mirrored, inside the spine and beside tile rows 2 and 3. No cell may sit in a halo
# or in a channel between tile rows, and the sector pins are level with their tile rows.
if {[llength $hard_blocks]} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp $tile_sector_pattern [$inst getName] -> sector]} {
      dict set tiles $sector $inst
    } else {
      lappend srams $inst
    }
  }
  if {[dict size $tiles] != 12 || [llength $srams] != 3} {
    fail "[dict size $tiles] tiles and [llength $srams] SRAMs found, 12 and 3 expected"
  }
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  dict for {sector inst} $tiles {
    set box [$inst getBBox]
    set west [expr {$sector % 2 == 0}]
    set orient [expr {$west ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      fail "tile of sector $sector is [$inst getOrient], not $orient"
    }
    if {$west != ([$box xMax] < $die_middle)} {
      fail "tile of sector $sector is in the wrong column"
    }
    set partner [dict get $tiles [expr {$sector ^ 1}]]
    if {[[$partner getBBox] yMin] != [$box yMin]} {
      fail "tiles of sectors $sector and [expr {$sector ^ 1}] are not in one row"
    }
    if {$sector >= 2 && [[[dict get $tiles [expr {$sector - 2}]] getBBox] yMin] <= [$box yMin]} {
      fail "tile of sector $sector is not south of sector [expr {$sector - 2}]"
    }
  }
  set spine_west [[[dict get $tiles 0] getBBox] xMax]
  set spine_east [[[dict get $tiles 1] getBBox] xMin]
  set rows_bottom [[[dict get $tiles 6] getBBox] yMin]
  set rows_top [[[dict get $tiles 4] getBBox] yMax]
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} {
      fail "SRAM [$inst getName] is [$inst getOrient], not MY"
    }
    if {[$box xMin] < $spine_west || [$box xMax] > $spine_east || [$box yMin] < $rows_bottom || [$box yMax] > $rows_top} {
      fail "SRAM [$inst getName] is not in the spine beside tile rows 2 and 3"
    }
  }

  set halo [ord::microns_to_dbu $macro_halo]
  set keepouts {}
  foreach inst [concat [dict values $tiles] $srams] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
  for {set row 0} {$row < 5} {incr row} {
    foreach column {0 1} {
      set upper [[dict get $tiles [expr {2 * $row + $column}]] getBBox]
      set lower [[dict get $tiles [expr {2 * $row + 2 + $column}]] getBBox]
      lappend keepouts [list [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin] "channel below row $row"]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 what
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        if {[incr intruders] <= 10} {
          fail "[$inst getName] lies in the keep-out of $what"
        }
      }
    }
  }
  puts $report "keep-outs [llength $keepouts], cells inside $intruders"

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row ""
    if {[regexp {^in_data\[([0-9]+)\]$} $name -> bit]} {
      set row [expr {$bit / 128}]
    } elseif {[regexp {^in_(?:valid|first)\[([0-9]+)\]$} $name -> sector]} {
      set row [expr {$sector / 2}]
    } elseif {[string match out_* $name]} {
      set row 4
    } elseif {[pin_side $bterm] eq "south" && ($x < $spine_west || $x > $spine_east)} {
      fail "pin $name is not below the spine"
    }
    if {$row ne ""} {
      set tile_box [[dict get $tiles [expr {2 * $row}]] getBBox]
      if {$y < [$tile_box yMin] || $y > [$tile_box yMax]} {
        fail "pin $name is not level with tile row $row"
      }
    }
  }
}

# Routing layers
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$min_layer eq "NULL" || $max_layer eq "NULL"} {
  fail "the database holds no signal layers"
} else {
  set layers "[$min_layer getName]-[$max_layer getName]"
  puts $report "signal layers $layers"
  if {$layers ne $signal_layers} {
    fail "signal layers are $layers, not $signal_layers"
  }
}
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_supply_level} {
        fail "supply net [$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# Scan chains
# Each chain is followed from its scan_in port through SI and QN, through lockup latches
# from D to Q, and through a block from its scan_in pin to the scan_out pin of the same
# index, to a scan_out port. A chain that passes from a top flop into a block must do so
# through a lockup latch.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}

# The next chain element behind a net, looking through buffers and inverters that repair
# may have put on the connection.
proc next_hop {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        return [list port [$port getName] NULL]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop $inst [[$inst findITerm QN] getNet]]
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return [list latch $inst [[$inst findITerm Q] getNet]]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        return [list block $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set blocks 0
  set latches 0
  set ended ""
  set last_kind port
  while {$net ne "NULL"} {
    set hop [next_hop $net]
    if {$hop eq ""} break
    lassign $hop kind inst net
    if {$kind eq "port"} {
      set ended $inst
      break
    } elseif {$kind eq "flop"} {
      if {[dict get $scan_flops [$inst getName]]} {
        fail "scan_in\[$index\] passes [$inst getName] twice"
        break
      }
      dict set scan_flops [$inst getName] 1
      incr length
    } elseif {$kind eq "latch"} {
      incr latches
    } else {
      if {$last_kind eq "flop"} {
        fail "scan_in\[$index\] passes from a top flop into [$inst getName] without a lockup latch"
      }
      incr blocks
    }
    set last_kind $kind
  }
  if {$ended eq "scan_out\[$index\]"} {
    incr chains
    puts $report "chain $index: $length flops, $latches lockup latches, $blocks blocks"
  } else {
    fail "scan_in\[$index\] ends after $length flops, not at scan_out\[$index\]"
  }
}
set loose [llength [dict keys [dict filter $scan_flops value 0]]]
if {$loose > 0} {
  fail "$loose scan flops are on no chain"
}
if {$chains != [llength $scan_ports] + $block_chains} {
  fail "$chains chains found, [expr {[llength $scan_ports] + $block_chains}] expected"
}

# Verdict
foreach message $failures {
  puts $report "FAIL $message"
  puts "FAIL $message"
}
close $report
if {[llength $failures]} {
  error "[llength $failures] floorplan checks failed, see $out/reports/check_floorplan.txt"
}
utl::report "floorplan checks passed"
