// Weight sets, SRAM access and the weight broadcast to the tiles. A round reads rows 0 to
// 15 of the active set, with addresses in S+9 to S+24, when some sector had early hits in
// one of the three crossings that the round serves. A staged row write takes the first
// cycle in which its memory is not read. Every row then passes three registers on its way
// into a tile (SRAM output, row bank, tile input), and each bank loads only the layer
// fields that the sectors of its tile row can use.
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
  output logic [7:0][725:0]   bank_data,
  output logic [7:0][3:0]     bank_row,
  output logic [7:0]          bank_valid,
  output logic [7:0][2:0]     bank_enable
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

  // Early flags per tile row
  // need_now, need_last and need_oldest hold crossings n, n-1 and n-2 from S+8 on.
  logic [5:0] row_busy;
  logic [5:0] need_now;
  logic [5:0] need_last;
  logic [5:0] need_oldest;
  logic       need_clock;

  for (genvar r = 0; r < 6; r++) begin : g_row_busy
    assign row_busy[r] = early_busy[2*r] | early_busy[2*r+1];
  end

  clock_gate u_need_gate (
    .clk       (clk),
    .enable    (decide_strobe | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (need_clock)
  );

  always_ff @(posedge need_clock) begin
    if (!rst_n) begin
      need_now <= 6'd0;
      need_last <= 6'd0;
      need_oldest <= 6'd0;
    end else begin
      need_now <= row_busy;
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
      start_ab <= decide_strobe & (|row_busy);
      start_c <= decide_strobe & ((|row_busy) | (|need_now) | (|need_last));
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
  logic       data_ab;
  logic       data_c;
  logic [3:0] data_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ab <= 1'b0;
      data_c <= 1'b0;
    end else begin
      data_ab <= read_ab;
      data_c <= read_c;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= read_row;
  end

  // SRAM output register
  logic [255:0] sram_a;
  logic [255:0] sram_b;
  logic [213:0] sram_c;
  logic         sram_valid;
  logic [3:0]   sram_row;

  for (genvar g = 0; g < 8; g++) begin : g_sram_ab
    logic        a_clock;
    logic        b_clock;
    logic [31:0] a_word;
    logic [31:0] b_word;

    clock_gate u_a_gate (
      .clk       (clk),
      .enable    (data_ab),
      .scan_en   (scan_en),
      .gated_clk (a_clock)
    );

    clock_gate u_b_gate (
      .clk       (clk),
      .enable    (data_ab),
      .scan_en   (scan_en),
      .gated_clk (b_clock)
    );

    always_ff @(posedge a_clock) begin
      a_word <= ram_a_data[32*g+31:32*g];
    end

    always_ff @(posedge b_clock) begin
      b_word <= ram_b_data[32*g+31:32*g];
    end

    assign sram_a[32*g+31:32*g] = a_word;
    assign sram_b[32*g+31:32*g] = b_word;
  end

  for (genvar g = 0; g < 7; g++) begin : g_sram_c
    localparam int LOW = 32 * g;
    localparam int HIGH = (g == 6) ? 213 : 32 * g + 31;

    logic               c_clock;
    logic [HIGH:LOW]    c_word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (data_c),
      .scan_en   (scan_en),
      .gated_clk (c_clock)
    );

    always_ff @(posedge c_clock) begin
      c_word <= ram_c_data[HIGH:LOW];
    end

    assign sram_c[HIGH:LOW] = c_word;
  end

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

  // Row banks
  // Rows 0, 1, 4 and 5 have one bank between their tiles. Rows 2 and 3 stand beside the
  // SRAM stack and have a bank on each side, so banks 2 to 5 serve one tile each.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int ROW = (b < 2) ? b : ((b < 6) ? (b + 2) / 2 : b - 2);

    logic         layer1_load_a;
    logic         layer1_load_b;
    logic         layer2_load;
    logic         layer3_load;
    logic         control_load;
    logic [255:0] bank_a;
    logic [255:0] bank_b;
    logic [213:0] bank_c;

    // Field enables
    // Layer 1 has two copies of its enable to keep the fanout at 9 and 8 gates.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        layer1_load_a <= 1'b0;
      end else begin
        layer1_load_a <= data_ab & need_now[ROW];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        layer1_load_b <= 1'b0;
      end else begin
        layer1_load_b <= data_ab & need_now[ROW];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        layer2_load <= 1'b0;
        layer3_load <= 1'b0;
        control_load <= 1'b0;
      end else begin
        layer2_load <= data_c & need_last[ROW];
        layer3_load <= data_c & need_oldest[ROW];
        control_load <= data_c | sram_valid;
      end
    end

    // Layer-1 weights and thresholds
    for (genvar g = 0; g < 8; g++) begin : g_layer1
      logic        a_clock;
      logic        b_clock;
      logic [31:0] a_word;
      logic [31:0] b_word;

      clock_gate u_a_gate (
        .clk       (clk),
        .enable    (layer1_load_a),
        .scan_en   (scan_en),
        .gated_clk (a_clock)
      );

      clock_gate u_b_gate (
        .clk       (clk),
        .enable    (layer1_load_b),
        .scan_en   (scan_en),
        .gated_clk (b_clock)
      );

      always_ff @(posedge a_clock) begin
        a_word <= sram_a[32*g+31:32*g];
      end

      always_ff @(posedge b_clock) begin
        b_word <= sram_b[32*g+31:32*g];
      end

      assign bank_a[32*g+31:32*g] = a_word;
      assign bank_b[32*g+31:32*g] = b_word;
    end

    logic        threshold1_clock;
    logic [35:0] threshold1;

    clock_gate u_threshold1_gate (
      .clk       (clk),
      .enable    (layer1_load_a),
      .scan_en   (scan_en),
      .gated_clk (threshold1_clock)
    );

    always_ff @(posedge threshold1_clock) begin
      threshold1 <= sram_c[195:160];
    end

    assign bank_c[195:160] = threshold1;

    // Layer-2 weights and thresholds
    for (genvar g = 0; g < 4; g++) begin : g_layer2
      logic        weight2_clock;
      logic [31:0] weight2;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (layer2_load),
        .scan_en   (scan_en),
        .gated_clk (weight2_clock)
      );

      always_ff @(posedge weight2_clock) begin
        weight2 <= sram_c[32*g+31:32*g];
      end

      assign bank_c[32*g+31:32*g] = weight2;
    end

    logic        threshold2_clock;
    logic [17:0] threshold2;

    clock_gate u_threshold2_gate (
      .clk       (clk),
      .enable    (layer2_load),
      .scan_en   (scan_en),
      .gated_clk (threshold2_clock)
    );

    always_ff @(posedge threshold2_clock) begin
      threshold2 <= sram_c[213:196];
    end

    assign bank_c[213:196] = threshold2;

    // Layer-3 weights
    logic        weight3_clock;
    logic [31:0] weight3;

    clock_gate u_weight3_gate (
      .clk       (clk),
      .enable    (layer3_load),
      .scan_en   (scan_en),
      .gated_clk (weight3_clock)
    );

    always_ff @(posedge weight3_clock) begin
      weight3 <= sram_c[159:128];
    end

    assign bank_c[159:128] = weight3;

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
        layer_enable <= {sram_valid & need_oldest[ROW], sram_valid & need_last[ROW], sram_valid & need_now[ROW]};
      end
    end

    always_ff @(posedge control_clock) begin
      row_index <= sram_row;
    end

    assign bank_data[b] = {bank_c, bank_b, bank_a};
    assign bank_row[b] = row_index;
    assign bank_valid[b] = row_valid;
    assign bank_enable[b] = layer_enable;
  end

endmodule
