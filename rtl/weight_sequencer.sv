// Weight sets, SRAM access and the weight broadcast to the tiles. A round reads rows 0 to
// 15 of the active set, with addresses in S+10 to S+25, when some sector had early hits in
// one of the three crossings that the round serves. A staged row write takes the first
// cycle in which its memory is not read. The SRAM output register drives every tile's
// weight pins through one AND gate per bit, which passes only the layer fields that the
// tile's sector needs, and the tile's input register is the row's second register.
module weight_sequencer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [5:0]          row_rst_n,
  input  logic                scan_en,
  input  logic                slot_strobe,
  input  logic                decide_strobe,
  input  logic                abort_gap,
  input  logic [11:0]         early_busy,
  input  logic                swap_arm,
  input  logic                swap_set,
  input  logic                staged_valid,
  input  logic [1:0]          staged_memory,
  input  logic [3:0]          staged_row,
  input  logic                staged_set,
  output logic                write_taken,
  output logic [2:0]          ram_enable,
  output logic [2:0]          ram_write,
  output logic [2:0][5:0]     ram_address,
  input  logic [255:0]        ram_a_data,
  input  logic [255:0]        ram_b_data,
  input  logic [255:0]        ram_c_data,
  output logic                active_set,
  output logic                slot_valid,
  output logic                slot_set,
  output logic                swap_taken,
  output logic [11:0][725:0]  tile_data,
  output logic [11:0][3:0]    tile_row,
  output logic [11:0]         tile_valid,
  output logic [11:0][2:0]    tile_enable
);

  // Weight sets and swap
  // A pending swap is tested once a slot, two cycles after the slot starts, when the
  // slot's crossing number is known and well before the round's first read.
  logic weights_valid;
  logic swap_pending;
  logic pending_set;

  assign swap_taken = slot_strobe & swap_pending & (~weights_valid | abort_gap);
  assign slot_set = swap_taken ? pending_set : active_set;
  assign slot_valid = weights_valid | swap_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      weights_valid <= 1'b0;
      swap_pending <= 1'b0;
      pending_set <= 1'b0;
    end else begin
      active_set <= slot_set;
      weights_valid <= slot_valid;
      swap_pending <= swap_arm | (swap_pending & ~swap_taken);
      pending_set <= swap_arm ? swap_set : pending_set;
    end
  end

  // Early flags per sector
  // need_now, need_last and need_oldest hold crossings n, n-1 and n-2 from S+8 on.
  logic [11:0] need_now;
  logic [11:0] need_last;
  logic [11:0] need_oldest;
  logic        need_clock;

  clock_gate u_need_gate (
    .clk       (clk),
    .enable    (decide_strobe | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (need_clock)
  );

  always_ff @(posedge need_clock) begin
    if (!rst_n) begin
      need_now <= 12'd0;
      need_last <= 12'd0;
      need_oldest <= 12'd0;
    end else begin
      need_now <= early_busy;
      need_last <= need_now;
      need_oldest <= need_last;
    end
  end

  // Round start
  // Memories a and b hold only layer-1 weights, so they are read only for crossing n. The
  // early flags reach the need registers in S+8 and the reads start one cycle later, so
  // that a row leaves the SRAM output register straight for the tiles and still reaches
  // them in L+6. The flags cross the spine flop to flop, and only the local need
  // registers feed the reduction.
  logic deciding;
  logic start_ab;
  logic start_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      start_ab <= 1'b0;
      start_c <= 1'b0;
    end else begin
      deciding <= decide_strobe;
      start_ab <= deciding & (|need_now);
      start_c <= deciding & (|{need_now, need_last, need_oldest});
    end
  end

  // Address stage
  // A staged write completes by S+1 at the latest and a round reads from S+10 to S+25,
  // so the write always lands before the next round's first read.
  logic       read_ab;
  logic       read_c;
  logic [3:0] read_row;
  logic       read_ab_next;
  logic       read_c_next;
  logic [3:0] read_row_next;
  logic [2:0] read_next;
  logic [2:0] write_next;

  assign read_ab_next = start_ab | (read_ab & (read_row != 4'd15));
  assign read_c_next = start_c | (read_c & (read_row != 4'd15));
  assign read_row_next = start_c ? 4'd0 : read_row + 4'd1;
  assign read_next = {read_c_next, read_ab_next, read_ab_next};

  for (genvar m = 0; m < 3; m++) begin : g_memory
    assign write_next[m] = staged_valid & (staged_memory == m) & ~read_next[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable[m] <= 1'b0;
        ram_write[m] <= 1'b0;
      end else begin
        ram_enable[m] <= read_next[m] | write_next[m];
        ram_write[m] <= write_next[m];
      end
    end

    always_ff @(posedge clk) begin
      ram_address[m] <= read_next[m] ? {1'b0, active_set, read_row_next} : {1'b0, staged_set, staged_row};
    end
  end

  assign write_taken = |write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ab <= 1'b0;
      read_c <= 1'b0;
    end else begin
      read_ab <= read_ab_next;
      read_c <= read_c_next;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= read_row_next;
  end

  // SRAM data stage
  // data_ab has a copy for each layer-1 enable of the SRAM output register, which keeps
  // them at 9 and 8 gates.
  logic [1:0] data_ab;
  logic       data_c;
  logic [3:0] data_row;

  for (genvar copy = 0; copy < 2; copy++) begin : g_data_ab
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_ab[copy] <= 1'b0;
      end else begin
        data_ab[copy] <= read_ab;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_c <= 1'b0;
    end else begin
      data_c <= read_c;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= read_row;
  end

  // SRAM output register
  // The layer-1 thresholds come from memory c but load only with the reads of a and b,
  // like the rest of layer 1, because no tile takes them after a c-only read.
  logic [725:0] sram_data;

  weight_row_register u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .field_load ({data_c, data_c, data_ab}),
    .row_in     ({ram_c_data[213:0], ram_b_data, ram_a_data}),
    .row_out    (sram_data)
  );

  // Tile control
  // Each tile's row valid, row index and layer enables are loaded together with the SRAM
  // output register and stand beside the tile's pins. The gate also passes the cycle
  // after a round, so that row valid clears, and the row's reset opens it.
  logic control_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_load <= 1'b0;
    end else begin
      control_load <= read_c | data_c;
    end
  end

  for (genvar s = 0; s < 12; s++) begin : g_tile
    localparam int ROW = s / 2;

    logic [2:0] need;
    logic       control_clock;
    logic       row_valid;
    logic [2:0] layer_enable;
    logic [3:0] row_index;

    assign need = {need_oldest[s], need_last[s], need_now[s]};

    clock_gate u_control_gate (
      .clk       (clk),
      .enable    (control_load | ~row_rst_n[ROW]),
      .scan_en   (scan_en),
      .gated_clk (control_clock)
    );

    always_ff @(posedge control_clock) begin
      if (!row_rst_n[ROW]) begin
        row_valid <= 1'b0;
        layer_enable <= 3'd0;
      end else begin
        row_valid <= data_c;
        layer_enable <= {3{data_c}} & need;
      end
    end

    always_ff @(posedge control_clock) begin
      row_index <= data_row;
    end

    // Field gates
    // A tile's pins hold still while its sector needs none of the row's fields. Each
    // 32-bit field group has its own copy of the layer enable, which keeps an enable flop
    // at about 32 gates where a single one took a chain of 15 buffers to reach 548.
    for (genvar group = 0; group < 23; group++) begin : g_field
      localparam int LOW = (group < 21) ? 32 * group : ((group == 21) ? 672 : 708);
      localparam int WIDTH = (group < 21) ? 32 : ((group == 21) ? 36 : 18);
      localparam int LAYER = (group < 16 || group == 21) ? 0 : ((group == 20) ? 2 : 1);

      logic field_enable;

      (* keep *)
      always_ff @(posedge control_clock) begin
        if (!row_rst_n[ROW]) begin
          field_enable <= 1'b0;
        end else begin
          field_enable <= data_c & need[LAYER];
        end
      end

      assign tile_data[s][LOW +: WIDTH] = sram_data[LOW +: WIDTH] & {WIDTH{field_enable}};
    end

    assign tile_row[s] = row_index;
    assign tile_valid[s] = row_valid;
    assign tile_enable[s] = layer_enable;
  end

endmodule
