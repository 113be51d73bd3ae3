# Stage 3: placement, scan stitching and repair

source flow/common.tcl
source flow/scan.tcl

# Outputs held at a constant
# Synthesis drives an output that the RTL holds at a constant from a tie cell through a
# buffer, and the placer leaves both where the tie cell's neighbours pull them. The top's
# out_data[100] to [127] were driven from the middle of the spine, 200 um from their pins,
# with up to 2 ns of slew at the pin, and repair leaves constant nets alone. Such a driver,
# with its tie cell, moves next to its pin before legalization.
proc place_constant_outputs {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cells [list [$driver getInst]]
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      set inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} continue
      set feed [[lindex $inputs 0] getNet]
      set tie [$feed getFirstOutput]
      if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} continue
      if {[llength [$feed getITerms]] != 2} continue
      lappend cells [$tie getInst]
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    foreach inst $cells {
      $inst setLocation $x $y
    }
    incr moved
  }
  utl::report "place: $moved outputs held at a constant, driven from beside their pins"
}

# Each seeded group's distance from its aim, from the nearest point of each cell's outline,
# and how far legalization and repair moved it from its seed, in um
proc report_seeds {file} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach seed $::seeds {
    lassign $seed group name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    lassign [dict get $::seed_places $name] seed_x seed_y
    set moved [expr {abs([$box xMin] - $seed_x) + abs([$box yMin] - $seed_y)}]
    dict lappend groups $group [list [ord::dbu_to_microns [expr {$dx + $dy}]] [ord::dbu_to_microns $moved]]
  }
  set handle [open $file w]
  dict for {group entries} $groups {
    set line [format "%-16s cells %4d" $group [llength $entries]]
    foreach index {0 1} label {from_aim moved} {
      set values [lmap entry $entries {lindex $entry $index}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format "  %s mean %.2f max %.2f" $label $mean [tcl::mathfunc::max {*}$values]]
    }
    puts $handle $line
    utl::report "place: $line"
  }
  close $handle
}

load_design $out/2_floorplan.odb
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Level placement
# A level's own script may seed cells ahead of global placement, each as {group name x y}
# with the point it aims at. Seeds stay fixed while the placer spreads the rest around
# them, and are released for repair. It may also define global_placement_before and
# global_placement_after for what its placement needs around the placer.
set seeds {}
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}

# Global placement
if {[llength [info procs global_placement_before]]} {
  global_placement_before
}
global_placement -timing_driven -skip_io -density $place_density
if {[llength [info procs global_placement_after]]} {
  global_placement_after
}
set seed_places [dict create]
foreach seed $seeds {
  set inst [[ord::get_db_block] findInst [lindex $seed 1]]
  dict set seed_places [lindex $seed 1] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  $inst setPlacementStatus PLACED
}

# Scan chains
if {[llength $hard_blocks]} {
  stitch_block_chains $tile_sector_pattern $block_chain_report $scan_ports
} else {
  stitch_scan_chains $scan_ports
}

# Repair
# Every port gets a buffer of its own first, so that repair can size and move what drives
# the long nets behind it. Setup is repaired at SS with the slow views; hold waits for the
# clock tree.
buffer_ports
place_constant_outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect

# Legalization
# Seeds that repair left at their size hold their place, so that legalization makes room
# around them instead of shifting a whole band (2.1 um on average when they were free).
set held {}
dict for {name place} $seed_places {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $place 2]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# No optimize_mirroring: in sessions that had made identical databases at eight threads it
# mirrored different cells (top-x's global-route stage, 23,084 against 23,083), and every
# later step then differed. It gained 0.6% of wire length.
check_placement
estimate_parasitics -placement
report_seeds $out/reports/3_place_seeds.txt

check_supplies 3_place
report_stage 3_place
save_layout_image 3_place
write_db $out/3_place.odb.tmp
file rename -force $out/3_place.odb.tmp $out/3_place.odb
