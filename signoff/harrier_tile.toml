include = "signoff/harrier_tile.limits.toml"
design = "designs/harrier_tile.json"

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
