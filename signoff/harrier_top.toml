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

# Output beat bits 127:100 are zero by the interface
[[allow]]
what = "constant_output"
names = ["out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]", "out_data[112]", "out_data[113]", "out_data[114]", "out_data[115]", "out_data[116]", "out_data[117]", "out_data[118]", "out_data[119]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "bits 127:100 of the output beat are zero in the interface's beat format; the RTL ties them low"

# Zone bit 2 of each candidate field
[[allow]]
what = "constant_output"
names = ["out_data[17]", "out_data[35]", "out_data[53]", "out_data[71]"]
reason = "bit 17 of each 18-bit candidate field (bits 17:15 zone) is zero with four zones a sector; the sorter takes 0 for zone bit 2 since the slew fix of e493913, which left the tile pins cand_data[13] and [27] open"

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
[[inserted]]
hold = { scan_en = 0, "g_sector[0].u_tile/scan_in" = 0, "g_sector[1].u_tile/scan_in" = 0, "g_sector[2].u_tile/scan_in" = 0, "g_sector[3].u_tile/scan_in" = 0, "g_sector[4].u_tile/scan_in" = 0, "g_sector[5].u_tile/scan_in" = 0, "g_sector[6].u_tile/scan_in" = 0, "g_sector[7].u_tile/scan_in" = 0, "g_sector[8].u_tile/scan_in" = 0, "g_sector[9].u_tile/scan_in" = 0, "g_sector[10].u_tile/scan_in" = 0, "g_sector[11].u_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement; chains 0 to 23 then drive each tile's scan_in from a scan_in port, where the RTL ties that input low. The tile's own equiv and rtl checks compare its outputs with scan_en at 0 and scan_in free, so the tiles' scan inputs are held at the RTL's 0 here"

# Power from the full-load run, over its measured window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
