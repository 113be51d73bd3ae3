include = "signoff/harrier_top.limits.toml"
design = "designs/harrier_top.json"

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

# Scan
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
