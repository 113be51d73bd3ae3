# harrier_tile, functional mode (ps, fF)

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

# Mode
# scan_en sits at 0 for as long as the functional mode lasts.
set_case_analysis 0 [get_ports scan_en]

# Boundary cells
set data_inputs [get_ports {rst_n scan_en hit_* wt_*}]
set data_outputs [get_ports cand_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
# The top drives each tile input from a spine flop or a repeater of about this strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_inputs $scan_inputs]
# The clock pin is driven by a branch buffer of the top's tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
# Each output reaches its spine flop or first repeater over about 50 um of top wiring.
set_load 10 [concat $data_outputs $scan_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sector stream, weight broadcast, reset and candidates
# Each of these ports meets a spine register on the other side, so each crossing is a
# flop-to-flop path of 943.4 - 28 = 915 ps. Outside the tile it holds the spine flop's
# clock-to-output (about 115 ps at SS with derate), a buffered route of up to 100 um between
# bank and pin (about 100 ps) and up to 30 ps of skew against the mean arrival, so about
# 245 ps. Inside it holds a route of up to 160 um between pin and flop (about 180 ps) and the
# flop's setup (about 45 ps), so about 225 ps. The outside gets 420 ps and the tile 495 ps,
# which leaves each side about 200 ps. The fastest outside path, a spine flop's clock-to-output
# at FF less the same skew, comes to about 0 ps, which is the minimum. scan_en is static in
# this mode and takes the same budget.
set_input_delay {*}$outside -max 420 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 420 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan chain ends
# The chip's test logic moves scan_in and reads scan_out only while it shifts, so in this
# mode they hold still and the outside takes only 100 ps for its route. The shift mode gives
# them their real budgets.
set_input_delay {*}$outside -max 100 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
