// Weight sets, SRAM access and the weight broadcast to the tiles. A round reads rows 0 to
// 15 of the active set, with addresses in S+9 to S+24, when some sector had early hits in
// one of the three crossings that the round serves. A staged row write takes the first
// cycle in which its memory is not read. Every row then passes three registers on its way
// into a tile (SRAM output, the tile's own bank, tile input), and each bank loads only the
// layer fields that its sector can use.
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
  output logic [11:0][725:0]  bank_data,
  output logic [11:0][3:0]    bank_row,
  output logic [11:0]         bank_valid,
  output logic [11:0][2:0]    bank_enable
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
  // Memories a and b hold only layer-1 weights, so they are read only for crossing n.
  logic start_ab;
  logic start_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ab <= 1'b0;
      start_c <= 1'b0;
    end else begin
      start_ab <= decide_strobe & (|early_busy);
      start_c <= decide_strobe & ((|early_busy) | (|need_now) | (|need_last));
    end
  end

  // Address stage
  // A staged write completes by S+1 at the latest and a round reads from S+9 to S+24,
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
  // like the rest of layer 1, because no bank takes them after a c-only read.
  logic [725:0] sram_data;
  logic         sram_valid;
  logic [3:0]   sram_row;

  weight_row_register u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .field_load ({data_c, data_c, data_ab}),
    .row_in     ({ram_c_data[213:0], ram_b_data, ram_a_data}),
    .row_out    (sram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= data_c;
    end
  end

  always_ff @(posedge clk) begin
    sram_row <= data_row;
  end

  // Row banks, one per tile
  for (genvar s = 0; s < 12; s++) begin : g_bank
    localparam int ROW = s / 2;

    // Field enables
    // Layer 1 has two copies of its enable to keep the fanout at 9 and 8 gates.
    logic [3:0] field_load;
    logic       control_load;

    for (genvar copy = 0; copy < 2; copy++) begin : g_layer1_load
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          field_load[copy] <= 1'b0;
        end else begin
          field_load[copy] <= data_ab[copy] & need_now[s];
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_load[3:2] <= 2'd0;
        control_load <= 1'b0;
      end else begin
        field_load[3:2] <= {data_c & need_oldest[s], data_c & need_last[s]};
        control_load <= data_c | sram_valid;
      end
    end

    // Weights and thresholds
    weight_row_register u_fields (
      .clk        (clk),
      .scan_en    (scan_en),
      .field_load (field_load),
      .row_in     (sram_data),
      .row_out    (bank_data[s])
    );

    // Row index, row valid and layer enables
    // The control group is clocked one cycle after the round so that row valid clears,
    // and the row's reset opens its gate.
    logic       control_clock;
    logic       row_valid;
    logic [2:0] layer_enable;
    logic [3:0] row_index;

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
        row_valid <= sram_valid;
        layer_enable <= {3{sram_valid}} & {need_oldest[s], need_last[s], need_now[s]};
      end
    end

    always_ff @(posedge control_clock) begin
      row_index <= sram_row;
    end

    assign bank_row[s] = row_index;
    assign bank_valid[s] = row_valid;
    assign bank_enable[s] = layer_enable;
  end

endmodule
