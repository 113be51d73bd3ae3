# Stage 3: placement, scan stitching and repair

source flow/common.tcl
source flow/scan.tcl

load_design $out/2_floorplan.odb
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Global placement
global_placement -timing_driven -skip_io -density $place_density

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
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

check_supplies 3_place
report_stage 3_place
save_layout_image 3_place
write_db $out/3_place.odb.tmp
file rename -force $out/3_place.odb.tmp $out/3_place.odb
