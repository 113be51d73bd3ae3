# harrier_top, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943.4 [get_ports clk]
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
# scan_en sits at 0 for as long as the functional mode lasts.
set_case_analysis 0 [get_ports scan_en]

# Boundary cells
set sector_inputs [get_ports {in_data* in_valid* in_first*}]
set beat_outputs [get_ports {out_data* out_valid}]
set control_inputs [get_ports {rst_n scan_en}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
# The link deserializers and the chip's reset and test logic drive with about this strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $sector_inputs $control_inputs $scan_inputs]
# The clock pin is driven by a leaf buffer of the chip's clock tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
# The link transmitter's input and its route load every output with about this much.
set_load 10 [concat $beat_outputs $scan_outputs]

# Slew
# The tiles' timing models carry no transition limit on their pins, so a scan wire from the
# south pins to a northern tile went unbuffered with a 1.9 ns slew. The kit's own limit is
# set on every net so that repair buffers such wires too.
set_max_transition 320 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sector streams from the link deserializers, west edge
set_input_delay {*}$outside -max 470 $sector_inputs
set_input_delay {*}$outside -min 0 $sector_inputs

# Candidate beat to the trigger link transmitter, east edge
set_output_delay {*}$outside -max 380 $beat_outputs
set_output_delay {*}$outside -min 0 $beat_outputs

# Reset and scan enable, south edge
# These come from chip logic as far away as the links, so they take the same budget.
set_input_delay {*}$outside -max 470 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan chain ends, south edge
# The chip's test logic moves scan_in and reads scan_out only while it shifts, so in this
# mode they hold still and the outside takes only 100 ps for its route. The shift mode gives
# them their real budgets.
set_input_delay {*}$outside -max 100 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
