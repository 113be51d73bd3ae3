// Configuration packet parser on the sector-0 window beats. A window runs from slot
// cycle 8 to the slot's end and is parsed only when sector 0's crossing of that slot was
// accepted, with packets back to back from its first valid beat. A row write is staged
// here until the weight sequencer has written it, and swap arms, number loads and errors
// leave as one-cycle events.
module config_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  in_data,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         window_now,
  input  logic         window_stage,
  input  logic         window_first,
  input  logic         window_last,
  input  logic         sector0_valid,
  input  logic         sector0_cancel,
  input  logic         active_set,
  input  logic         write_taken,
  output logic         swap_arm,
  output logic         swap_set,
  output logic         number_load,
  output logic [11:0]  number_value,
  output logic         config_error,
  output logic         staged_valid,
  output logic [1:0]   staged_memory,
  output logic [3:0]   staged_row,
  output logic         staged_set,
  output logic [255:0] staged_word
);

  localparam logic [3:0] TAG_ROW = 4'd1;
  localparam logic [3:0] TAG_SWAP = 4'd2;
  localparam logic [3:0] TAG_NUMBER = 4'd3;
  localparam logic [11:0] LAST_NUMBER = 12'd3563;

  // Window beat register
  logic [63:0] beat;
  logic        beat_valid;
  logic        beat_flag;

  for (genvar g = 0; g < 2; g++) begin : g_beat
    logic        beat_clock;
    logic [31:0] half;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (window_now),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      half <= in_data[32*g+31:32*g];
    end

    assign beat[32*g+31:32*g] = half;
  end

  logic flag_clock;

  clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (window_now),
    .scan_en   (scan_en),
    .gated_clk (flag_clock)
  );

  logic beat_first;

  always_ff @(posedge flag_clock) begin
    beat_valid <= in_valid;
    beat_first <= in_first;
  end

  assign beat_flag = beat_valid & beat_first;

  // Sector-0 acceptance
  // The last framed beat of the slot carries the verdict on sector 0's crossing.
  logic slot_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_accepted <= 1'b0;
    end else if (sector0_valid) begin
      slot_accepted <= ~sector0_cancel;
    end
  end

  // Parser state
  logic       open;
  logic       data_phase;
  logic [1:0] word_index;
  logic       drop;
  logic       row_seen;

  logic       open_in;
  logic       data_phase_in;
  logic       row_seen_in;
  logic       cut;
  logic       take;
  logic       header;
  logic       data_beat;
  logic [3:0] tag;
  logic       row_header;
  logic       row_bad;
  logic       number_bad;
  logic       unknown_tag;
  logic       last_word;
  logic       data_phase_after;
  logic       closing;
  logic       incomplete;

  assign open_in = window_first ? slot_accepted : open;
  assign data_phase_in = ~window_first & data_phase;
  assign row_seen_in = ~window_first & row_seen;
  assign cut = window_stage & open_in & beat_valid & beat_flag;
  assign take = window_stage & open_in & beat_valid & ~beat_flag;
  assign header = take & ~data_phase_in;
  assign data_beat = take & data_phase_in;
  assign tag = beat[63:60];
  assign row_header = header & (tag == TAG_ROW);
  assign row_bad = row_header & (row_seen_in | (beat[57:56] == 2'd3));
  assign number_bad = header & (tag == TAG_NUMBER) & (beat[11:0] > LAST_NUMBER);
  assign unknown_tag = header & (tag != TAG_ROW) & (tag != TAG_SWAP) & (tag != TAG_NUMBER);
  assign last_word = data_beat & (word_index == 2'd3);
  assign data_phase_after = row_header | (data_phase_in & ~last_word);
  assign closing = cut | unknown_tag | (window_stage & window_last);
  assign incomplete = (cut | window_last) & data_phase_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      data_phase <= 1'b0;
      row_seen <= 1'b0;
    end else if (window_stage) begin
      open <= open_in & ~closing;
      data_phase <= ~closing & data_phase_after;
      row_seen <= row_seen_in | row_header;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      word_index <= 2'd0;
    end else if (data_beat) begin
      word_index <= word_index + 2'd1;
    end
    if (row_header) begin
      drop <= row_bad;
    end
  end

  // Events
  // The events come from the registered beat, so an error reaches the sticky bit two
  // cycles after its pin cycle, as an alignment error does.
  assign swap_arm = header & (tag == TAG_SWAP);
  assign swap_set = beat[48];
  assign number_load = header & (tag == TAG_NUMBER) & ~number_bad;
  assign number_value = beat[11:0];
  assign config_error = row_bad | number_bad | unknown_tag | incomplete;

  // Row staging
  // The target set is the inactive one at the header, whatever a later swap does.
  logic header_clock;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (row_header & ~row_bad),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    staged_memory <= beat[57:56];
    staged_row <= beat[51:48];
    staged_set <= ~active_set;
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    localparam logic [1:0] INDEX = w;

    logic        word_clock;
    logic [63:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (data_beat & ~drop & (word_index == INDEX)),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= beat;
    end

    assign staged_word[64*w+63:64*w] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (last_word & ~drop) begin
      staged_valid <= 1'b1;
    end else if (write_taken) begin
      staged_valid <= 1'b0;
    end
  end

endmodule
