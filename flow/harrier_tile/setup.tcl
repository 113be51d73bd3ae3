# harrier_tile settings

# Synthesis
# The tile reads only its own sources, the "files" list of its design file, so that an edit
# to the top's RTL leaves the tile's stages as they are.
set handle [open designs/harrier_tile.json]
regexp {"files"\s*:\s*\[([^\]]*)\]} [read $handle] -> file_list
close $handle
set rtl_files [regexp -all -inline {rtl/[^"]+} $file_list]
set hard_blocks {}
set hard_block_views {}
set macro_cells {}
set synth_flavours {R}
set vt_flavours {R L}
set primary_vt R
set abc_delay_ps 760

# Constraints
set sdc_func constraints/harrier_tile_func.sdc
set sdc_shift constraints/harrier_tile_shift.sdc

# Floorplan
set pin_layer M4
set pin_groups {hit_* wt_* cand_* clk rst_n scan_*}
set pin_rules {* east M4}
set supply_pin_layer M5
set top_supply_layer M5

# Placement
set utilization_limit 0.58
set place_density 0.66
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set block_chains 0
set signal_layers M2-M5
set clock_layers M4-M5
set setup_margin 0
set routing_adjustment 0.25
