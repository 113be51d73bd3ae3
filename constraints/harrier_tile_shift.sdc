# harrier_tile, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# scan_en sits at 1 for as long as the shift mode lasts. The constant is held on the scan
# flops' SE pins, found by their cell, and not on the port: scan_en also drives the clock
# gates' SE pins, and static timing passes no clock edge through an ICG whose SE is held at 1,
# which would leave every register behind a gate without a clock and without a check. The
# gates' SE pins stay free, so the gated registers are clocked and the gates' enable checks
# time scan_en from the port. A netlist without scan flops (before the flow swaps them in, or
# the block as one model) holds nothing here.
set scan_flop_enables [get_pins -quiet -filter "lib_pin_name == SE" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]
if {[llength $scan_flop_enables]} {
  set_case_analysis 1 $scan_flop_enables
}

# Boundary cells
set data_inputs [get_ports {rst_n scan_en scan_in* hit_* wt_*}]
set data_outputs [get_ports {cand_* scan_out*}]
# The top drives each tile input from a spine flop, a repeater or the weight tree's last AND
# gate, all of about this strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# The clock pin is driven by a branch buffer of the top's tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
# Each output reaches its spine flop or first repeater over about 50 um of top wiring.
set_load 10 $data_outputs

# Port budgets
# The chains enter and leave through the top's scan ports or a neighbouring tile, so at
# 10 ns the outside gets 4 ns on either side and the tile keeps 6 ns less uncertainty. The
# weight rows' 680 ps from the SRAM output register and the weight controls' 160 ps, as the
# functional mode derives them, lie well inside the same 4 ns. The minimum is 0 ps for the same
# reason as in the functional mode, except on wt_data: a scan flop's hold check on D holds
# whatever scan_en is, and the top drives those pins from the same registers on the same tree
# in both modes, so they keep the functional mode's 25 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -min 25 [get_ports wt_data*]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
