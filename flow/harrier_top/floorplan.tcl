# harrier_top outline, tiles, SRAMs, pins, taps and power grid
#
# The outline follows from the tile's size t_w x t_h:
#
#   height  H = south + 6 * t_h + 5 * channel + north        10.8 + 6 t_h + 10.8 + 4.32
#   width   W = max(2 * margin + 2 * t_w + 70, H / 1.5)      margin 10.368
#   spine   S = W - 2 * margin - 2 * t_w
#
# W is rounded up to 0.432 um and H to 2.16 um, the steps of the tile itself. Where the
# tiles make H / 1.5 the larger width, the spine takes the extra width, so that the outline
# stays 1.5 times as tall as wide. With the 92.448 x 77.76 um tile that gives H = 492.48 um,
# W = 328.32 um (161,692 um2) and a spine of 122.688 um. A 106.272 x 71.28 um tile makes the
# 70 um spine bind instead (H = 453.6 um, W = 303.696 um).

set block [ord::get_db_block]
set db [ord::get_db]

# Outline
set tile_master [$db findMaster harrier_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set height [expr {$south_margin + 6 * $tile_height + 5 * $row_channel + $north_margin}]
set height [expr {ceil($height / 2.16 - 1e-6) * 2.16}]
set width [expr {max(2 * $edge_margin + 2 * $tile_width + $spine_min_width, $height / $aspect_ratio)}]
set width [expr {ceil($width / 0.432 - 1e-6) * 0.432}]
set spine_west [expr {$edge_margin + $tile_width}]
set spine_east [expr {$width - $edge_margin - $tile_width}]
utl::report [format "outline: tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
  $tile_width $tile_height $width $height [expr {$spine_east - $spine_west}]]
set outline_report [open $out/reports/2_floorplan_outline.txt w]
puts $outline_report [format "tile_um %.3f %.3f\ndie_um %.3f %.3f\nspine_um %.3f" \
  $tile_width $tile_height $width $height [expr {$spine_east - $spine_west}]]
close $outline_report

# Two rows stay clear at the north and south ends, to keep the outer rails inside the die.
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.54 $width [expr {$height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# Tiles
# Tile row r holds sector 2r in the west column (R0) and 2r+1 in the east column (MY), so
# that both face the spine. Row 0 is at the north.
proc tile_row_bottom {row} {
  return [expr {$::south_margin + (5 - $row) * ($::tile_height + $::row_channel)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "harrier_tile"} continue
  regexp $tile_sector_pattern [$inst getName] -> sector
  set y [tile_row_bottom [expr {$sector / 2}]]
  if {$sector % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $edge_margin $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $spine_east $y] -orientation MY
  }
}

# SRAMs
# The three SRAMs stand in the middle of the spine beside tile rows 2 and 3, mirrored so
# that their pins face the sequencer in the east strip.
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
# The stack is built from the south end of tile row 3 upwards. Each SRAM's origin sits on
# a multiple of 2.16 um, the common pitch of the rows (0.27) and of its M4 pins (0.048),
# so the pins stay on track, and the stack must end below the north edge of tile row 2.
set rows_bottom [tile_row_bottom 3]
set rows_top [expr {[tile_row_bottom 2] + $tile_height}]
set sram_pitch 2.16
set sram_x [expr {ceil(($spine_west + $spine_east - $sram_width) / 2 / 0.432) * 0.432}]
set sram_y [expr {ceil($rows_bottom / $sram_pitch - 1e-6) * $sram_pitch}]
foreach name [lreverse $sram_order] {
  set inst [$block findInst $name]
  $inst setOrient MY
  $inst setLocation [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $sram_y]
  $inst setPlacementStatus FIRM
  set sram_y [expr {ceil(($sram_y + $sram_height) / $sram_pitch - 1e-6) * $sram_pitch}]
}
if {[ord::dbu_to_microns [[[$block findInst [lindex $sram_order 0]] getBBox] yMax]] > $rows_top} {
  error "three SRAMs do not fit beside tile rows 2 and 3"
}

# Pins
# Sector s enters on the west edge level with tile row s/2, sector 2r above sector 2r+1.
# The beat leaves on the east edge level with tile row 4, next to the sorter. The west and
# east pins are placed once the grid is built, on clear tracks (below).
set edge_pins {}
for {set row 0} {$row < 6} {incr row} {
  set ports {}
  foreach sector [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend ports "in_data\[[expr {64 * $sector + $bit}]\]"
    }
    lappend ports "in_valid\[$sector\]" "in_first\[$sector\]"
  }
  set bottom [tile_row_bottom $row]
  lappend edge_pins [list $ports west [expr {$bottom + 1.0}] [expr {$bottom + $tile_height - 1.0}]]
}
set bottom [tile_row_bottom 4]
lappend edge_pins [list [ports_matching {out_data* out_valid}] east [expr {$bottom + 1.0}] \
  [expr {$bottom + $tile_height - 1.0}]]
spread_pins [ports_matching $south_pin_order] south M5 [expr {$spine_west + 2.0}] [expr {$spine_east - 2.0}]

# Taps
# Rows within the halo of a tile or SRAM are cut, which also empties the channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
# M1 and M2 rails under M5 straps at 5.4 um, as in the tile, then M8 straps at 5.4 um and M9
# straps at 21.6 um, which are the supply pins. M8 lands on the M5 straps, on the tiles' M5
# pins and on M5 straps over each SRAM's M4 stripes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 offset is picked on the 48 nm grid so that every row span (margins, spine and the
# spine beside the SRAMs) ends as near a strap pair as it can. A rail end fed from one side
# carries four times the drop of a span fed from both, and in the first pass the 9.4 um
# stub along the west tiles' pin edge was the worst point of the die.
set strap_pitch 5.4
set strap_pair [expr {2 * 0.12 + 0.072}]
set row_spans {}
foreach row [$block getRows] {
  lappend row_spans [list [ord::dbu_to_microns [[$row getBBox] xMin]] [ord::dbu_to_microns [[$row getBBox] xMax]]]
}
set best_stub $strap_pitch
set strap_offset 0.0
for {set step 0} {$step * 0.048 < $strap_pitch} {incr step} {
  set offset [expr {$step * 0.048}]
  set stub 0.0
  foreach span [lsort -unique $row_spans] {
    lassign $span low high
    set first [expr {$offset + ceil(($low - $offset) / $strap_pitch - 1e-6) * $strap_pitch}]
    set last [expr {$offset + floor(($high - $strap_pair - $offset) / $strap_pitch + 1e-6) * $strap_pitch + $strap_pair}]
    set stub [expr {max($stub, $first - $low, $high - $last)}]
  }
  if {$stub < $best_stub} {
    set best_stub $stub
    set strap_offset $offset
  }
}
utl::report [format "grid: M5 straps from %.3f um, rows end at most %.3f um from a strap pair" $strap_offset $best_stub]

# Via stacks
# Each M5 to M8 stack is one column under a 1.6 um M8 strap. Eight rows at the 78 nm pitch
# make 0.6 um tall M6 pads, under the deck's 0.64 um (M6.W.2), and give V7 as many rows as
# V6, so that every V7 sits on its M7 pad (V7.M7.EN.1). Unbounded, pdngen drew 20 rows.
# The cut pitches keep V6, V7 and V8 at the deck's spacing. The M8 offset leaves a strap of
# each supply over the short rows of the north margin; at 1.0 and 2.0 um pdngen could not
# join the VSS rails there (PDN-0179).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over the tiles the stacks have four rows. The eastern sectors' inputs cross the western
# tiles on M6, where eight-row pads at every M5 pin and M8 strap took a fifth of the tracks,
# and a tile's current (about 18 mA over some 240 stacks of each net) drops under 1 mV in
# four-row stacks.
define_pdn_grid -name tiles -macro -cells harrier_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# The core straps stop half a halo above and below each SRAM. Cut at the full halo they
# ended 18 nm past the first rail, whose stacks pdngen then dropped (PDN-0195), and the
# rail along the stack's end was fed only from beyond the SRAM's width.
define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $macro_halo [expr {$macro_halo / 2}] $macro_halo [expr {$macro_halo / 2}]]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
# Over the SRAMs M6 is the only horizontal routing layer, and the weight register's 726
# nets cross the stack on it to their western trunks. With eight-row stacks at every M5
# strap under the M8 straps, 22% of its tracks there were taken and global routing
# overflowed over the stack, so the stacks have four rows, as over the tiles.
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

# West and east pins
# Each in_* and out_* wire crosses a tile on M6 level with its pin. Over the tiles M6 is
# cut wherever a stack of the grid stands, every few um along the rows under the M8
# straps, and a pin on such a track leaves its wire no straight way: the global route of
# top-q's clock-tree database sent 68 of them round the stacks, up to 50.8 fF where the
# straight wire has 17. The pins take only M6 tracks that run clear of every stack over
# the tiles, spread evenly over each span as spread_pins does.
proc clear_edge_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq "harrier_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  set cuts {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $layer} continue
          set x_low [expr {$x + [$shape xMin]}]
          set x_high [expr {$x + [$shape xMax]}]
          foreach tile $tiles {
            if {$x_high > [$tile xMin] && $x_low < [$tile xMax]} {
              lappend cuts [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
              break
            }
          }
        }
      }
    }
  }
  if {![llength $cuts]} {
    error "no $layer_name via shapes found over the tiles"
  }
  set cuts [lsort -integer -index 0 $cuts]
  set clear {}
  foreach track [lreverse [[$block findTrackGrid $layer] getGridY]] {
    if {$track < [ord::microns_to_dbu $low] || $track > [ord::microns_to_dbu $high]} continue
    set free 1
    foreach cut $cuts {
      if {[lindex $cut 0] - $half < $track && $track < [lindex $cut 1] + $half} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend clear $track
    }
  }
  return $clear
}

foreach entry $edge_pins {
  lassign $entry ports side low high
  set tracks [clear_edge_tracks M6 $low $high]
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on the [llength $tracks] clear M6 tracks of the $side edge"
  }
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0.0}]
  set x [expr {$side eq "west" ? 0.0 : $width}]
  set size [list 0.24 [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M6] getWidth]]]
  set index 0
  foreach port $ports {
    set y [ord::dbu_to_microns [lindex $tracks [expr {int(round($index * $step))}]]]
    place_pin -pin_name $port -layer M6 -location [list $x $y] -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
  utl::report [format "pins: %d on the %s edge, %d of the span's M6 tracks clear of the stacks" \
    $count $side [llength $tracks]]
}
