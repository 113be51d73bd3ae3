# harrier_tile outline, pins, taps and power grid

# Outline
# The tile is sized for 58% utilization of its routed cells. The height is a multiple of
# 2.16 um (36 steps), which is both 8 rows and 45 M4 tracks, and the width a multiple of
# 0.432 um, so that the site (0.054) and the M1, M3 and M5 pitches repeat in a mirrored copy.
# The next height, 79.92 um, would need a wider spine and take the top's die past its goal of
# 168,000 um2, so the tile grows in width only. Release 1.0's tile-h held 4,138.5 um2 in
# 91.152 um (211 steps), 59.2% of its rows. With the weight pins' hold buffers taken out (939
# of them, 68.5 um2, runs/broadcast_window.rst) it needs about 4,070 / 0.58 = 7,020 um2 of
# rows, and 214 steps give 92.448 x 77.76 um with rows of 7,089 um2, which leaves about
# 40 um2 for a rebuild that sheds fewer of them. The two clear rows at each end keep the
# outer rails and their vias inside the die.
set width [expr {214 * 0.432}]
set height [expr {36 * 2.16}]
set core_margin 0.54

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$width * ($height - 2 * $core_margin)}]
utl::report [format "outline: %.3f x %.3f um, core %.0f um2, synthesized cells %.0f um2" \
  $width $height $core_area $cell_area]
set outline_report [open $out/reports/2_floorplan_outline.txt w]
puts $outline_report [format "synth_area_um2 %.1f\nwidth_um %.3f\nheight_um %.3f\ncore_area_um2 %.1f" \
  $cell_area $width $height $core_area]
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
# The straps start 1.5 um in (on the 48 nm M5 grid), so that the last pair ends about 4 um
# short of the pin edge. From 0.3 um at 214 steps the last pair ended 36 nm from it, and its
# M2 to M5 stacks shorted 75 M4 pins there (sign-off's routing, LVS and DRC).
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
