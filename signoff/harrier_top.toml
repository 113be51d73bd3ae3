include = "signoff/harrier_top.limits.toml"
design = "designs/harrier_top.json"

[files]
synth = "build/harrier_top/1_synth.v"
odb = "build/harrier_top/8_final.odb"
gds = "build/harrier_top/harrier_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/harrier_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harrier_top_shift.sdc"]

# Reset and scan enable come from chip logic as far away as the links. The scan chain ends
# hold still in the functional mode and get their real budgets in the shift mode.
[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Weight SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Sector tile, hardened once and placed twelve times
[[macro]]
name = "harrier_tile"
lef = "build/harrier_tile/harrier_tile.lef"
gds = "build/harrier_tile/harrier_tile.gds"
lib = { slow = "build/harrier_tile/harrier_tile_ss.lib", typical = "build/harrier_tile/harrier_tile_tt.lib", fast = "build/harrier_tile/harrier_tile_ff.lib" }
report = "build/signoff_tile/report.json"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where chains 0 to 23 pass from the top's flops into a tile, open while the clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement"

# Power from the full-load run, over its measured window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
