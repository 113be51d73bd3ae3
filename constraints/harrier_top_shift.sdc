# harrier_top, scan shift mode (ps, fF)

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
# The weight SRAM has only a typical view, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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
set inputs [get_ports {in_data* in_valid* in_first* rst_n scan_en scan_in*}]
set outputs [get_ports {out_data* out_valid scan_out*}]
# The chip's test logic drives every input with about this strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
# The clock pin is driven by a leaf buffer of the chip's clock tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
# The chip's test logic and its route load every output with about this much.
set_load 10 $outputs

# Slew
# The tiles' timing models carry no transition limit on their pins, so a scan wire from the
# south pins to a northern tile went unbuffered with a 1.9 ns slew. The kit's own limit is
# set on every net so that repair buffers such wires too.
set_max_transition 320 [current_design]

# Port budgets
# A tester shifts at 10 ns, and the outside gets 4 ns on either side of the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
