// Best four of the 24 sector candidates of a crossing.
// The candidate register takes both candidates of every tile once a slot and drops them
// when the crossing's weights cannot be trusted. The first stage compares every pair and
// registers the order, the second counts each candidate's rank among the first four, and
// the third selects one candidate per output position for the out register.
module rank_sorter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              capture,
  input  logic              keep,
  input  logic [11:0][27:0] cand_data,
  output logic              ranked,
  output logic [3:0][17:0]  best
);

  // Candidate register
  // Candidate p is candidate p mod 2 of sector p/2. An invalid candidate gets quality 0
  // so that it ranks below every valid one.
  logic [23:0]      valid;
  logic [23:0][3:0] class_id;
  logic [23:0][5:0] quality;
  logic [23:0][2:0] zone;

  for (genvar s = 0; s < 12; s++) begin : g_sector
    logic capture_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (capture_clock)
    );

    for (genvar j = 0; j < 2; j++) begin : g_candidate
      localparam int P = 2 * s + j;

      logic [13:0] field;
      logic        field_valid;
      logic        held_valid;
      logic [3:0]  held_class;
      logic [5:0]  held_quality;
      logic [2:0]  held_zone;

      assign field = cand_data[s][14*j+13:14*j];
      assign field_valid = field[0] & keep;

      always_ff @(posedge capture_clock) begin
        held_valid <= field_valid;
        held_class <= field[4:1];
        held_quality <= field_valid ? field[10:5] : 6'd0;
        held_zone <= field[13:11];
      end

      assign valid[P] = held_valid;
      assign class_id[P] = held_class;
      assign quality[P] = held_quality;
      assign zone[P] = held_zone;
    end
  end

  // Stage 1: pairwise order
  // Candidate p is ahead of candidate q when its key is higher, or equal with p < q.
  logic [23:0][6:0] key;
  logic [23:0][23:0] ahead;

  for (genvar p = 0; p < 24; p++) begin : g_key
    assign key[p] = {valid[p], quality[p]};
  end

  // The order of each pair is registered, because comparing and counting together were
  // 41 ps too long for one cycle at SS after placement. Only p < q is held; the other
  // half is its complement.
  logic compared;
  logic order_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
    end else begin
      compared <= capture;
    end
  end

  clock_gate u_order_gate (
    .clk       (clk),
    .enable    (compared),
    .scan_en   (scan_en),
    .gated_clk (order_clock)
  );

  for (genvar p = 0; p < 24; p++) begin : g_row
    for (genvar q = 0; q < 24; q++) begin : g_column
      if (p < q) begin : g_upper
        logic order;

        always_ff @(posedge order_clock) begin
          order <= (key[p] >= key[q]);
        end

        assign ahead[p][q] = order;
      end else if (p > q) begin : g_lower
        assign ahead[p][q] = ~ahead[q][p];
      end else begin : g_diagonal
        assign ahead[p][q] = 1'b0;
      end
    end
  end

  logic [23:0]      top;
  logic [23:0][1:0] position;
  logic [23:0]      top_next;
  logic [23:0][1:0] position_next;

  // Stage 2: rank among the first four
  // The number of candidates ahead is counted as a thermometer code that saturates at
  // four, because an adder tree over 23 bits is too deep for one cycle at SS.
  function automatic logic [4:1] merge(input logic [4:1] a, input logic [4:1] b);
    merge[1] = a[1] | b[1];
    merge[2] = a[2] | b[2] | (a[1] & b[1]);
    merge[3] = a[3] | b[3] | (a[1] & b[2]) | (a[2] & b[1]);
    merge[4] = a[4] | b[4] | (a[1] & b[3]) | (a[2] & b[2]) | (a[3] & b[1]);
  endfunction

  for (genvar p = 0; p < 24; p++) begin : g_rank
    logic [11:0][4:1] pair_count;
    logic [5:0][4:1]  quad_count;
    logic [2:0][4:1]  octet_count;
    logic [4:1]       count;

    for (genvar i = 0; i < 12; i++) begin : g_pair
      assign pair_count[i] = merge({3'd0, ahead[2*i][p]}, {3'd0, ahead[2*i+1][p]});
    end

    for (genvar i = 0; i < 6; i++) begin : g_quad
      assign quad_count[i] = merge(pair_count[2*i], pair_count[2*i+1]);
    end

    for (genvar i = 0; i < 3; i++) begin : g_octet
      assign octet_count[i] = merge(quad_count[2*i], quad_count[2*i+1]);
    end

    assign count = merge(merge(octet_count[0], octet_count[1]), octet_count[2]);
    assign top_next[p] = ~count[4];
    assign position_next[p] = {count[2], count[3] | (count[1] & ~count[2])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranked <= 1'b0;
    end else begin
      ranked <= compared;
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_rank_register
    logic       rank_clock;
    logic [7:0] top_part;
    logic [7:0][1:0] position_part;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (ranked),
      .scan_en   (scan_en),
      .gated_clk (rank_clock)
    );

    always_ff @(posedge rank_clock) begin
      top_part <= top_next[8*g+7:8*g];
      position_part <= position_next[8*g+7:8*g];
    end

    assign top[8*g+7:8*g] = top_part;
    assign position[8*g+7:8*g] = position_part;
  end

  // Stage 3: one-hot select per output position
  for (genvar i = 0; i < 4; i++) begin : g_position
    logic [23:0] select;
    logic        best_valid;
    logic [3:0]  best_class;
    logic [5:0]  best_quality;
    logic [3:0]  best_sector;
    logic [2:0]  best_zone;

    for (genvar p = 0; p < 24; p++) begin : g_select
      assign select[p] = top[p] & (position[p] == i);
    end

    always_comb begin
      best_valid = 1'b0;
      best_class = 4'd0;
      best_quality = 6'd0;
      best_sector = 4'd0;
      best_zone = 3'd0;
      for (int p = 0; p < 24; p++) begin
        best_valid = best_valid | (select[p] & valid[p]);
        best_class = best_class | ({4{select[p]}} & class_id[p]);
        best_quality = best_quality | ({6{select[p]}} & quality[p]);
        best_sector = best_sector | ({4{select[p]}} & 4'(p / 2));
        best_zone = best_zone | ({3{select[p]}} & zone[p]);
      end
    end

    assign best[i] = best_valid ? {best_zone, best_sector, best_quality, best_class, 1'b1} : 18'd0;
  end

endmodule
