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
set stream_inputs [get_ports {rst_n scan_en hit_*}]
set weight_data [get_ports wt_data*]
set weight_controls [get_ports {wt_en* wt_valid wt_row*}]
set data_outputs [get_ports cand_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
# The top drives each tile input from a spine flop, a repeater or the weight tree's last AND
# gate, all of about this strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_inputs $scan_inputs]
# The clock pin is driven by a branch buffer of the top's tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
# Each output reaches its spine flop or first repeater over about 50 um of top wiring.
set_load 10 [concat $data_outputs $scan_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sector stream, reset and candidates
# Each of these ports meets a spine register on the other side, so each crossing is a
# flop-to-flop path of 943.4 - 28 = 915 ps. Outside the tile it holds the spine flop's
# clock-to-output (about 115 ps at SS with derate), a buffered route of up to 100 um between
# the spine register and the pin (about 100 ps) and up to 30 ps of skew against the mean
# arrival, so about 245 ps. Inside it holds a route of up to 160 um between pin and flop (about
# 180 ps) and the flop's setup (about 45 ps), so about 225 ps. The outside gets 420 ps and the
# tile 495 ps, which leaves each side about 200 ps. The fastest outside path, a spine flop's
# clock-to-output at FF less the same skew, comes to about 0 ps, which is the minimum. scan_en
# is static in this mode and takes the same budget.
set_input_delay {*}$outside -max 420 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 420 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Weight rows
# wt_data comes from the SRAM output register in the spine through a repeater tree whose last
# stage is an AND gate per bit. The farthest tile is about 330 um away, which at the 1.6 ps/um
# measured across a tile is about 530 ps, and the register's clock-to-output adds about
# 115 ps, so the outside took 650 ps while the tile buffered its pins for hold. Without those
# buffers (about one 25 ps BUFx2 a pin at SS) the tile's own path is that much shorter, so the
# outside takes 680 ps. That leaves the tile 943.4 - 28 - 680 = 235 ps for its port buffer,
# the route to the input register and the register's setup, so the input register is placed
# at the pin edge.
# The earliest arrival is set at FF by the tile's field-enable registers beside the pins. The
# top's clock stage puts delay buffers behind each of them, so that its clock and the buffers
# together stand at least 10 ps after the tile's mean at FF. Their clock-to-output, the
# AND gate and the pin wire took about 31 ps at FF (top-x, sector 11), and the SRAM output
# register reached no pin before +48.5 ps (runs/broadcast_window.rst), so the top delivers
# about 40 ps. The minimum is 25 ps, which leaves 15 ps for the routed clock to differ from
# the clock stage's estimate.
set_input_delay {*}$outside -max 680 $weight_data
set_input_delay {*}$outside -min 25 $weight_data

# Weight controls
# wt_en, wt_valid and wt_row come from per-tile flops in the spine beside the pins: about
# 115 ps of clock-to-output, 15 ps of route and 30 ps of skew, so 160 ps. wt_valid and wt_en
# feed the enable latches of the input register's clock gates, which are clocked ahead of the
# registers, so they need the longer share inside. The minimum is 0 ps as for the stream,
# since those flops drive the pins directly and the tile needs only four hold buffers behind
# them (on wt_row, tile-h).
set_input_delay {*}$outside -max 160 $weight_controls
set_input_delay {*}$outside -min 0 $weight_controls

# Scan chain ends
# The chip's test logic moves scan_in and reads scan_out only while it shifts, so in this
# mode they hold still and the outside takes only 100 ps for its route. The shift mode gives
# them their real budgets.
set_input_delay {*}$outside -max 100 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
