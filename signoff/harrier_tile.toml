include = "signoff/harrier_tile.limits.toml"
design = "designs/harrier_tile.json"

[files]
synth = "build/harrier_tile/1_synth.v"
odb = "build/harrier_tile/8_final.odb"
gds = "build/harrier_tile/harrier_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/harrier_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harrier_tile_shift.sdc"]

# Port budgets against the spine registers, the SRAM output register for wt_data and the
# per-tile weight control flops, as the SDC derives them. The scan chain ends hold still in
# the functional mode and get their real budgets in the shift mode. wt_data keeps a 25 ps
# minimum in both modes, which the top's broadcast delivers at FF, so the catch-all entries
# allow it and every other input is held to 0 ps by an entry of its own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "scan_en", "hit_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["wt_data*"]
modes = ["func"]
input_ns = [0.025, 0.680]

[[timing.port]]
name = ["wt_en*", "wt_valid", "wt_row*"]
modes = ["func"]
input_ns = [0.0, 0.160]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "hit_*", "wt_en*", "wt_valid", "wt_row*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# With four zones the zone field's top bit of both candidates is always 0.
[[allow]]
what = "constant_output"
names = ["cand_data[13]", "cand_data[27]"]
reason = "bit 2 of each candidate's zone field; zones 0 to 3 need two bits, and the field is three bits wide for ZONES up to 6"

# Bench at the tile's own ports, where cand_data is judged in every cycle
[[extra_bench]]
top = "harrier_tile_tb"
files = ["tb/harrier_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=reset_edge +seed=1", "+test=reset_edge +seed=2"]

# Weight SRAMs of the top, simulated in the tile's bench
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement"

# Power from the top's full-load run, over its measured window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
