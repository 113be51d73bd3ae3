# harrier_top boundary cells, seeded before global placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

# Free space
# Each row keeps its segments and the spans already taken, first by the fixed taps and end
# caps, then by every cell seeded here.
set row_segments [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_pitch} {
    dict lappend row_taken $y [list [$box xMin] [$box xMax]]
  }
}

# The west end of the first free span of the given width in row y, walking from edge into
# the band and no further than limit. Direction 1 walks east, -1 west.
proc free_span {y edge limit direction width} {
  global row_segments row_taken site_width
  if {![dict exists $row_segments $y]} { return "" }
  set taken [expr {[dict exists $row_taken $y] ? [dict get $row_taken $y] : {}}]
  foreach segment [dict get $row_segments $y] {
    lassign $segment low high
    if {$direction > 0} {
      set x [expr {max($edge, $low)}]
      set x [expr {$low + (($x - $low + $site_width - 1) / $site_width) * $site_width}]
      while {$x + $width <= min($high, $limit)} {
        set clash ""
        foreach span $taken {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clash [lindex $span 1] }
        }
        if {$clash eq ""} { return $x }
        set x [expr {$low + (($clash - $low + $site_width - 1) / $site_width) * $site_width}]
      }
    } else {
      set x [expr {min($edge, $high) - $width}]
      set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
      while {$x >= max($low, $limit)} {
        set clash ""
        foreach span $taken {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clash [lindex $span 0] }
        }
        if {$clash eq ""} { return $x }
        set x [expr {$low + (($clash - $width - $low) / $site_width) * $site_width}]
      }
    }
  }
  return ""
}

# Cells go to the free row nearest their target height, in a band that starts at edge and
# is depth wide. A row of the band takes cells up to density times the depth. A cell that
# is already fixed (seeded for another pin) stays where it is.
proc seed_band {group cells edge direction depth density {target_x ""}} {
  global block core row_pitch row_taken seeds
  if {$target_x eq ""} { set target_x $edge }
  set used [dict create]
  set far $edge
  set limit [expr {$edge + $direction * $depth}]
  set placed 0
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell name target_y
    set inst [$block findInst $name]
    if {[$inst isFixed]} continue
    set width [[$inst getMaster] getWidth]
    set home [expr {[$core yMin] + (($target_y - [$core yMin]) / $row_pitch) * $row_pitch}]
    for {set step 0} {$step < 400} {incr step} {
      set y [expr {$home + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row_pitch}]
      set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
      if {$filled + $width > $density * $depth} continue
      set x [free_span $y $edge $limit $direction $width]
      if {$x eq ""} continue
      $inst setOrient [dict get $::row_orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend row_taken $y [list $x [expr {$x + $width}]]
      dict incr used $y $width
      lappend seeds [list $group $name $target_x $target_y]
      set far [expr {$direction > 0 ? max($far, $x + $width) : min($far, $x)}]
      incr placed
      break
    }
  }
  utl::report "place: $group, $placed of [llength $cells] cells seeded"
  return $far
}

proc pin_height {object} {
  set box [$object getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Tiles
set west_tiles {}
set east_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "harrier_tile"} continue
  regexp $tile_sector_pattern [$inst getName] -> sector
  if {$sector % 2 == 0} {
    lappend west_tiles [list [expr {$sector / 2}] $inst]
  } else {
    lappend east_tiles [list [expr {$sector / 2}] $inst]
  }
}

# Weight broadcast's last stage
# The cell that drives each wt_data pin of a tile stands in a band along the tile's pin
# edge, in pin order and at most weight_band_density full, so that the pin wall keeps
# room for routing and buffers.
set band_edge [dict create]
set east_band_edge [dict create]
foreach side {west east} {
  foreach entry [set ${side}_tiles] {
    lassign $entry row tile
    set drivers {}
    set area 0
    set widest 0
    foreach iterm [$tile getITerms] {
      if {![string match wt_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      lappend drivers [list [$cell getName] [pin_height $iterm]]
      incr area [[$cell getMaster] getWidth]
      set widest [expr {max($widest, [[$cell getMaster] getWidth])}]
    }
    # The band spans the pins' rows. Its depth holds the cells at the density on average,
    # and a row may take one cell more, so that the pin order spills little.
    set heights [lsort -integer -index 1 $drivers]
    set rows [expr {([lindex $heights end 1] - [lindex $heights 0 1]) / $row_pitch + 1}]
    set depth [expr {int(ceil(double($area) / ($weight_band_density * $rows) / $site_width)) * $site_width}]
    set depth [expr {$depth + int(ceil(double($widest) / $weight_band_density))}]
    set box [$tile getBBox]
    if {$side eq "west"} {
      set edge [expr {[$box xMax] + $halo}]
      dict set band_edge $row [seed_band weight_band $drivers $edge 1 $depth $weight_band_density]
    } else {
      dict set east_band_edge $row [seed_band weight_band $drivers [expr {[$box xMin] - $halo}] -1 $depth $weight_band_density]
    }
    utl::report [format "place: %s band %.3f um deep over %d rows" [$tile getName] [ord::dbu_to_microns $depth] $rows]
  }
}

# Input registers
# Both sectors of a tile row enter on the west edge and cross the western tile, so their
# registers form one column just east of that tile's band, level with their pins.
set column_depth [ord::microns_to_dbu 4.0]
set inputs [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^in_(data|valid|first)\[([0-9]+)\]$} [$bterm getName] -> kind index]} continue
  if {[$bterm getNet] eq "NULL"} continue
  set sector [expr {$kind eq "data" ? $index / 64 : $index}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [is_register [$iterm getInst]]} {
      dict lappend inputs [expr {$sector / 2}] [list [[$iterm getInst] getName] [pin_height $bterm]]
    }
  }
}
dict for {row cells} $inputs {
  seed_band input_registers $cells [expr {[dict get $band_edge $row] + $site_width}] 1 $column_depth 1.0
}

# Output register
# Each out_* pin is driven by a register, or by one inverter or buffer after it. The pins
# are on the east edge level with a tile row, and the register stands in a column at the
# spine's east edge, just west of that row's band, as the input registers do on the west
# side. Seeded in the die's east margin, beyond the tile, it took the clock 87 ps after the
# mean at SS.
set outputs {}
set heights {}
foreach bterm [$block getBTerms] {
  if {![string match out_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell [$driver getInst]
  if {![is_register $cell]} {
    set inputs_of_cell {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs_of_cell $iterm }
    }
    if {[llength $inputs_of_cell] != 1} continue
    set driver [[[lindex $inputs_of_cell 0] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} continue
    set cell [$driver getInst]
  }
  lappend outputs [list [$cell getName] [pin_height $bterm]]
  lappend heights [pin_height $bterm]
}
set middle [lindex [lsort -integer $heights] [expr {[llength $heights] / 2}]]
set output_row ""
foreach entry $east_tiles {
  lassign $entry row tile
  set box [$tile getBBox]
  if {[$box yMin] <= $middle && $middle <= [$box yMax]} {
    set output_row $row
  }
}
if {$output_row eq ""} {
  error "the out_* pins are level with no eastern tile"
}
seed_band output_register $outputs [expr {[dict get $east_band_edge $output_row] - $site_width}] -1 \
  [ord::microns_to_dbu 6.0] 1.0

# Reset
# The reset register is left to the placer. Seeded at the south pin, its paths to the clock
# gates' enables in the northern rows missed SS by 116 ps after the tree, while the pin has
# its 470 ps budget to a register at the centre of its loads.

# Weight broadcast trunks
# Each bit of the SRAM output register reaches each of its twelve gates through a buffer
# of its own. The buffers of the eastern gates stand in a column of the bit's own in the
# spine's free strip east of the SRAM stack, those of the western gates in one west of it,
# each level with its gate, so that a branch runs straight to its gate. The register's net
# runs up and down the eastern column and feeds the western one through two bridge
# buffers, one for the rows north of the stack's middle and one for those south of it, so
# that no weight wire crosses the stack:
# - Left to repair, the 726 nets' trunks ran along the eastern band and the pin walls: the
#   first global route of the clock-tree database of that placement overflowed by 81,970,
#   nearly all vertical there, and its extra iterations ended at 311.
# - With one buffer a row in one column for both sides, the branches of rows 2 and 3
#   crossed the stack on M6, its only horizontal layer, and overflowed it by 5,558.
# - With the register's net crossing the stack once to the western column, global routing
#   ended clean but took the clock nets of rows 2 and 3 round the stack on M2 to M4, below
#   their layers, with up to 368 ps of wire delay at SS.
set weight_register_pattern {^u_weights\.sram_data\\?\[([0-9]+)\\?\]_reg$}
set weight_row_buffer BUFx4_ASAP7_75t_R
# A bridge drives the three western buffers of its half over about 40 fF. As a BUFx4, the
# slew repair put a BUFx2 behind it, whose 263 ps slew into the row buffers left setup at
# -59.9 ps at SS and 16 slew pins on wt_row_*_west_*/A (top-s, 8_final).
set weight_bridge_buffer BUFx12f_ASAP7_75t_R
# The bridges first stood beyond the stack's ends, spread over its width and a 60 um span.
# Their nets then ran up to 37 um west to the column and 116 um along it to the row beside
# the stack: on top-t's routed SPEF that wire took 204 ps into wt_row_2_west_693, and the
# weight paths missed setup by up to 52.9 ps at SS (7_route). Each bridge now stands in its
# bit's western column, a row beyond the buffer of the middle row of its half, so that its
# longest branch is one tile row (about 80 um). Those rows lie beyond the stack's ends, so
# the register's net still crosses the spine clear of the stack.

proc global_placement_after {} {
  global block core site_width row_pitch halo row_orients west_tiles east_tiles band_edge \
    east_band_edge column_depth weight_register_pattern weight_row_buffer weight_bridge_buffer

  # The gates of each bit, with their tile row and side
  set sinks [dict create]
  foreach side {west east} {
    foreach entry [set ${side}_tiles] {
      lassign $entry row tile
      foreach iterm [$tile getITerms] {
        if {![string match wt_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        foreach input [$gate getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set driver [[$input getNet] getFirstOutput]
          if {$driver eq "NULL"} continue
          if {[regexp $weight_register_pattern [[$driver getInst] getName] -> bit]} {
            dict lappend sinks $bit [list $side $row $input]
          }
        }
      }
    }
  }
  if {[dict size $sinks] == 0} {
    error "place: no weight register drives a tile's gates"
  }

  # Free strips beside the SRAM stack, clear of the bands and the boundary register columns
  set sram_low ""
  set sram_high ""
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set sram_low [expr {$sram_low eq "" ? [$box xMin] : min($sram_low, [$box xMin])}]
    set sram_high [expr {$sram_high eq "" ? [$box xMax] : max($sram_high, [$box xMax])}]
  }
  set margin [ord::microns_to_dbu 1.0]
  set strip_low(west) [expr {[tcl::mathfunc::max {*}[dict values $band_edge]] + $site_width \
    + $column_depth + $margin}]
  set strip_high(west) [expr {$sram_low - $halo - $margin}]
  set strip_low(east) [expr {$sram_high + $halo + $margin}]
  set strip_high(east) [expr {[tcl::mathfunc::min {*}[dict values $east_band_edge]] - $site_width \
    - [ord::microns_to_dbu 6.0] - $margin}]
  foreach side {west east} {
    if {$strip_high($side) <= $strip_low($side)} {
      error "place: no free strip $side of the SRAM stack for the weight trunks"
    }
  }

  set master [[ord::get_db] findMaster $weight_row_buffer]
  set bridge_master [[ord::get_db] findMaster $weight_bridge_buffer]
  set bits [lsort -integer [dict keys $sinks]]
  set count [llength $bits]

  # Bridges: in the western column, a row beyond the middle western row of each half
  set stack_low ""
  set stack_high ""
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set stack_low [expr {$stack_low eq "" ? [$box yMin] : min($stack_low, [$box yMin])}]
    set stack_high [expr {$stack_high eq "" ? [$box yMax] : max($stack_high, [$box yMax])}]
  }
  set stack_middle [expr {($stack_low + $stack_high) / 2}]

  set made 0
  set bridges 0
  set index 0
  foreach bit $bits {
    foreach side {west east} {
      set width [expr {$strip_high($side) - $strip_low($side)}]
      set x [expr {$strip_low($side) + int(($index + 0.5) * $width / $count)}]
      set column($side) [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    }
    set register_net ""
    foreach sink [dict get $sinks $bit] {
      set register_net [[lindex $sink 2] getNet]
    }
    set half_rows [dict create north {} south {}]
    foreach sink [dict get $sinks $bit] {
      lassign $sink side row input
      if {$side ne "west"} continue
      set y [lindex [[$input getInst] getLocation] 1]
      dict lappend half_rows [expr {$y > $stack_middle ? "north" : "south"}] $y
    }
    foreach end {north south} {
      set rows [lsort -integer [dict get $half_rows $end]]
      if {![llength $rows]} {
        error "place: bit $bit has no western gate $end of the stack's middle"
      }
      set y [lindex $rows [expr {[llength $rows] / 2}]]
      set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_pitch) * $row_pitch \
        + ($end eq "north" ? $row_pitch : -$row_pitch)}]
      set x $column(west)
      set name "wt_bridge_${end}_$bit"
      set buffer [odb::dbInst_create $block $bridge_master $name]
      set bridge($end) [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $register_net
      [$buffer findITerm Y] connect $bridge($end)
      if {[dict exists $row_orients $y]} {
        $buffer setOrient [dict get $row_orients $y]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr bridges
    }
    incr index
    foreach sink [dict get $sinks $bit] {
      lassign $sink side row input
      set y [lindex [[$input getInst] getLocation] 1]
      set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_pitch) * $row_pitch}]
      set name "wt_row_${row}_${side}_$bit"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      if {$side eq "east"} {
        [$buffer findITerm A] connect $register_net
      } else {
        [$buffer findITerm A] connect $bridge([expr {$y > $stack_middle ? "north" : "south"}])
      }
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      if {[dict exists $row_orients $y]} {
        $buffer setOrient [dict get $row_orients $y]
      }
      $buffer setLocation $column($side) $y
      $buffer setPlacementStatus PLACED
      incr made
    }
  }
  utl::report "place: $made weight buffers for $count bits in trunk columns, $bridges bridges"
}
