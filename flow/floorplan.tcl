# Stage 2: floorplan, scan flops and power grid

source flow/common.tcl
source flow/scan.tcl

load_design $out/1_synth.v
read_flow_constraints

source flow/$design/floorplan.tcl

# Scan flops
# The swap comes before placement, so that the placer sees the larger cells.
swap_scan_flops
global_connect

check_supplies 2_floorplan
report_stage 2_floorplan 0
save_layout_image 2_floorplan
write_db $out/2_floorplan.odb.tmp
file rename -force $out/2_floorplan.odb.tmp $out/2_floorplan.odb
