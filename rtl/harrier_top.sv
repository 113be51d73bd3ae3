// Harrier-MPC top level: twelve sector tiles around the spine logic and the weight SRAMs.
// The spine registers every sector stream once, frames it with the slot timer and hands
// it to the sector's tile. The weight sequencer broadcasts one weight row a cycle to all
// tiles, and the two best candidates of every tile meet in the rank sorter, whose result
// leaves on out_data 88 cycles after the crossing's first beat.
module harrier_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [767:0] in_data,
  input  logic [11:0]  in_valid,
  input  logic [11:0]  in_first,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         scan_en,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 26'd0;

  // Reset pipeline
  // One register for the spine centre and one per tile row, which also feeds the row's
  // two tiles. Each tile registers its reset once more.
  logic       reset_top;
  logic [5:0] reset_row;

  always_ff @(posedge clk) begin
    reset_top <= rst_n;
  end

  for (genvar r = 0; r < 6; r++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_row[r] <= reset_top;
    end
  end

  // Slot timer
  logic [5:0]  row_start;
  logic [5:0]  row_beat;
  logic [5:0]  row_early;
  logic [5:0]  row_last_beat;
  logic [5:0]  row_locked;
  logic [5:0]  row_load;
  logic        window_now;
  logic        window_stage;
  logic        window_first;
  logic        window_last;
  logic        snapshot_strobe;
  logic        slot_strobe;
  logic        decide_strobe;
  logic        capture_strobe;
  logic [11:0] crossing_number;
  logic        abort_gap;
  logic        number_load;
  logic [11:0] number_value;

  slot_timer u_slot_timer (
    .clk             (clk),
    .rst_n           (reset_top),
    .scan_en         (scan_en),
    .sector0_valid   (in_valid[0]),
    .sector0_first   (in_first[0]),
    .number_load     (number_load),
    .number_value    (number_value),
    .row_start       (row_start),
    .row_beat        (row_beat),
    .row_early       (row_early),
    .row_last_beat   (row_last_beat),
    .row_locked      (row_locked),
    .row_load        (row_load),
    .window_now      (window_now),
    .window_stage    (window_stage),
    .window_first    (window_first),
    .window_last     (window_last),
    .snapshot_strobe (snapshot_strobe),
    .slot_strobe     (slot_strobe),
    .decide_strobe   (decide_strobe),
    .capture_strobe  (capture_strobe),
    .crossing_number (crossing_number),
    .abort_gap       (abort_gap)
  );

  // Weight broadcast, filled in by the weight sequencer
  logic [11:0][725:0] tile_data;
  logic [11:0][3:0]   tile_row;
  logic [11:0]        tile_valid;
  logic [11:0][2:0]   tile_enable;

  // Sectors
  // Tile row r holds sector 2r in the west column and 2r+1 in the east column, and every
  // tile takes its weights from the broadcast through its own field gates.
  logic [11:0]       early_busy;
  logic [11:0]       align_error;
  logic [11:0]       hit_valid;
  logic [11:0]       hit_cancel;
  logic [11:0][27:0] cand_data;

  for (genvar s = 0; s < 12; s++) begin : g_sector
    localparam int ROW = s / 2;

    logic [63:0] hit_data;
    logic        hit_first;
    logic [27:0] tile_candidates;

    sector_front u_front (
      .clk            (clk),
      .rst_n          (reset_row[ROW]),
      .scan_en        (scan_en),
      .in_data        (in_data[64*s+63:64*s]),
      .in_valid       (in_valid[s]),
      .in_first       (in_first[s]),
      .slot_start     (row_start[ROW]),
      .slot_beat      (row_beat[ROW]),
      .slot_early     (row_early[ROW]),
      .slot_last_beat (row_last_beat[ROW]),
      .slot_locked    (row_locked[ROW]),
      .load           (row_load[ROW]),
      .hit_data       (hit_data),
      .hit_valid      (hit_valid[s]),
      .hit_first      (hit_first),
      .hit_cancel     (hit_cancel[s]),
      .early_busy     (early_busy[s]),
      .align_error    (align_error[s])
    );

    harrier_tile u_tile (
      .clk        (clk),
      .rst_n      (reset_row[ROW]),
      .scan_en    (scan_en),
      .scan_in    (2'b00),
      .scan_out   (),
      .hit_data   (hit_data),
      .hit_valid  (hit_valid[s]),
      .hit_first  (hit_first),
      .hit_cancel (hit_cancel[s]),
      .wt_data    (tile_data[s]),
      .wt_row     (tile_row[s]),
      .wt_valid   (tile_valid[s]),
      .wt_en      (tile_enable[s]),
      .cand_data  (tile_candidates)
    );

    // Zones 0 to 3 leave bit 2 of both zone fields at 0 in the tile. The sorter takes a
    // constant there instead of the tile pin, whose long net repair cannot buffer.
    assign cand_data[s] = {1'b0, tile_candidates[26:14], 1'b0, tile_candidates[12:0]};
  end

  // Configuration
  logic         active_set;
  logic         write_taken;
  logic         swap_arm;
  logic         swap_set;
  logic         config_error;
  logic         staged_valid;
  logic [1:0]   staged_memory;
  logic [3:0]   staged_row;
  logic         staged_set;
  logic [255:0] staged_word;

  config_decoder u_config (
    .clk            (clk),
    .rst_n          (reset_top),
    .scan_en        (scan_en),
    .in_data        (in_data[63:0]),
    .in_valid       (in_valid[0]),
    .in_first       (in_first[0]),
    .window_now     (window_now),
    .window_stage   (window_stage),
    .window_first   (window_first),
    .window_last    (window_last),
    .sector0_valid  (hit_valid[0]),
    .sector0_cancel (hit_cancel[0]),
    .active_set     (active_set),
    .write_taken    (write_taken),
    .swap_arm       (swap_arm),
    .swap_set       (swap_set),
    .number_load    (number_load),
    .number_value   (number_value),
    .config_error   (config_error),
    .staged_valid   (staged_valid),
    .staged_memory  (staged_memory),
    .staged_row     (staged_row),
    .staged_set     (staged_set),
    .staged_word    (staged_word)
  );

  // Weight sequencer and SRAMs
  logic [2:0]      ram_enable;
  logic [2:0]      ram_write;
  logic [2:0][5:0] ram_address;
  logic [255:0]    ram_a_data;
  logic [255:0]    ram_b_data;
  logic [255:0]    ram_c_data;
  logic            slot_valid;
  logic            slot_set;
  logic            swap_taken;

  weight_sequencer u_weights (
    .clk           (clk),
    .rst_n         (reset_top),
    .row_rst_n     (reset_row),
    .scan_en       (scan_en),
    .slot_strobe   (slot_strobe),
    .decide_strobe (decide_strobe),
    .abort_gap     (abort_gap),
    .early_busy    (early_busy),
    .swap_arm      (swap_arm),
    .swap_set      (swap_set),
    .staged_valid  (staged_valid),
    .staged_memory (staged_memory),
    .staged_row    (staged_row),
    .staged_set    (staged_set),
    .write_taken   (write_taken),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .ram_a_data    (ram_a_data),
    .ram_b_data    (ram_b_data),
    .ram_c_data    (ram_c_data),
    .active_set    (active_set),
    .slot_valid    (slot_valid),
    .slot_set      (slot_set),
    .swap_taken    (swap_taken),
    .tile_data     (tile_data),
    .tile_row      (tile_row),
    .tile_valid    (tile_valid),
    .tile_enable   (tile_enable)
  );

  weight_ram u_wram_a (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (staged_word),
    .read_data  (ram_a_data)
  );

  weight_ram u_wram_b (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (staged_word),
    .read_data  (ram_b_data)
  );

  weight_ram u_wram_c (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (staged_word),
    .read_data  (ram_c_data)
  );

  // Ranking and output beat
  logic            keep;
  logic            ranked;
  logic [3:0][17:0] best;

  rank_sorter u_sorter (
    .clk       (clk),
    .rst_n     (reset_top),
    .scan_en   (scan_en),
    .capture   (capture_strobe),
    .keep      (keep),
    .cand_data (cand_data),
    .ranked    (ranked),
    .best      (best)
  );

  out_beat u_out (
    .clk             (clk),
    .rst_n           (reset_top),
    .scan_en         (scan_en),
    .snapshot_strobe (snapshot_strobe),
    .slot_strobe     (slot_strobe),
    .crossing_number (crossing_number),
    .slot_valid      (slot_valid),
    .slot_set        (slot_set),
    .swap_taken      (swap_taken),
    .align_error     (align_error),
    .config_error    (config_error),
    .ranked          (ranked),
    .best            (best),
    .keep            (keep),
    .out_data        (out_data),
    .out_valid       (out_valid)
  );

endmodule
