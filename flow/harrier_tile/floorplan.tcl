# harrier_tile outline, pins, taps and power grid
#
# The outline is sized for the routed cell area, not for the synthesized one. From the
# netlist we take the cell area A and the flop count F, then
#
#   scan netlist      A_scan  = A + F * (0.3645 - 0.2916)      SDFHx1 against DFFHQNx1, um2
#   routed cells      A_route = 1.24 * A_scan                  top of the 8 to 24% growth
#   taps              a_tap   = 6 * 0.02916 / 0.27 = 0.648     um2 per um of height
#   core height       h       = A_route / (0.58 * W - 0.648)   for 58% at width W
#   die height        H       = h + 2 * 0.54                   two rows kept clear at each end
#
# W is 98 um rounded up to 98.064 um (227 * 0.432 um), so that the site (0.054) and the
# M1, M3 and M5 pitches (0.036, 0.048) repeat in a mirrored copy. H is rounded up to a
# multiple of 2.16 um, which is both 8 rows and 45 M4 tracks. The clear rows keep the outer
# rails and their vias inside the die.
#
# The top's 1.5:1 outline then gives a spine of 128.7 um. A 106 x 71 um tile with a 70 um
# spine was tried: the strips beside the SRAM stack, which hold the SRAMs' 1,560 pins, the
# SRAM output register and the banks of rows 2 and 3, overflowed in global routing, while
# the 129 um spine routed with no overflow.
#
# With the synthesis of the current RTL (A = 3,327 um2, F = 3,726) this gives
# A_scan = 3,599 um2, A_route = 4,462 um2, h = 79.4 um and H = 82.08 um.

# Outline
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match DFFHQNx1_* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$cell_area + $flops * (0.3645 - 0.2916)}]
set routed_area [expr {$area_growth * $scan_area}]
set tap_area_per_um [expr {6 * 0.02916 / $row_height}]
set outline_step 0.432
set height_step 2.16
set width [expr {ceil($tile_width / $outline_step - 1e-6) * $outline_step}]
set core_margin 0.54
set core_height [expr {$routed_area / ($utilization_target * $width - $tap_area_per_um)}]
set height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
utl::report [format "outline: A %.0f um2, F %d, A_scan %.0f um2, A_route %.0f um2, %.3f x %.3f um" \
  $cell_area $flops $scan_area $routed_area $width $height]
set outline_report [open $out/reports/2_floorplan_outline.txt w]
puts $outline_report [format "synth_area_um2 %.1f\nflops %d\nscan_area_um2 %.1f\nrouted_area_um2 %.1f\nwidth_um %.3f\nheight_um %.3f" \
  $cell_area $flops $scan_area $routed_area $width $height]
close $outline_report

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Pins
# Every pin is on the east edge, facing the spine, in the order of pin_groups from north to
# south, spread over the M4 tracks beside the core rows.
spread_pins [ports_matching $pin_groups] east $pin_layer \
  [expr {$core_margin + 0.2}] [expr {$height - $core_margin - 0.2}]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt -endcap_master TAPCELL_ASAP7_75t_$primary_vt

# Power grid
# Rails on M1 and M2 as the kit draws them, and M5 straps that are also the tile's supply
# pins, where the top lands its via stacks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
