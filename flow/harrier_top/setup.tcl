# harrier_top settings

# Synthesis
set rtl_files [lsort [glob rtl/*.sv]]
set hard_blocks {harrier_tile}
set macro_cells {fakeram7_64x256}
set synth_flavours {R}
set vt_flavours {R L}
set primary_vt R
set abc_delay_ps 760

# Tile views
set hard_block_views {
  harrier_tile {
    lef build/harrier_tile/harrier_tile.lef
    ss build/harrier_tile/harrier_tile_ss.lib
    tt build/harrier_tile/harrier_tile_tt.lib
    ff build/harrier_tile/harrier_tile_ff.lib
  }
}

# Constraints
set sdc_func constraints/harrier_top_func.sdc
set sdc_shift constraints/harrier_top_shift.sdc

# Floorplan
set aspect_ratio 1.5
set spine_min_width 70.0
set edge_margin 10.368
set south_margin 10.8
set north_margin 4.32
set row_channel 2.16
set macro_halo 2.0
set tile_sector_pattern {g_sector\\?\[([0-9]+)\\?\]}
set sram_order {u_wram_a.u_ram u_wram_b.u_ram u_wram_c.u_ram}
set pin_rules {in_* west M6 out_* east M6 * south M5}
# rst_n stands at the east end of the south pins.
set south_pin_order {scan_in* clk scan_en scan_out* rst_n}
set top_supply_layer M9

# Placement
set utilization_limit 0.60
set place_density 0.50
# The weight gates' band along each tile's pin edge is filled to 15%, about 8.6 um deep. At
# 60% (2.16 um) the bus bits that reach their gates along the band overflowed the vertical
# layers there (65,000 at the pin walls before the router's extra iterations).
set weight_band_density 0.15
set scan_ports {{scan_in[24] scan_out[24]} {scan_in[25] scan_out[25]}}
set block_chains 24
set block_chain_report build/harrier_tile/reports/scan_chains.txt
set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin 0
set routing_adjustment 0.25
