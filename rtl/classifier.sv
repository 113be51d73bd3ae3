// Running argmax over the layer-3 counts of every zone. Row 0 of the round
// loads a zone's best count and class, and each later row replaces them only
// when its count is strictly greater, so ties keep the lower class. The
// winning count is the quality. A flag that the class is not 0 is kept beside
// it, so that the arbiter does not have to decode the class.
module classifier #(
  parameter int ZONES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_n,
  input  logic [3:0]          row,
  input  logic                row_enable,
  input  logic [ZONES*6-1:0]  counts,
  input  logic [ZONES-1:0]    classify_enable,
  input  logic [ZONES-1:0]    zone_busy,
  output logic [ZONES-1:0]    candidate,
  output logic [ZONES*4-1:0]  class_index,
  output logic [ZONES*6-1:0]  quality
);

  // Row index of the counts
  logic [3:0] count_row;
  logic       row_clk;

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_enable),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!reset_n) begin
      count_row <= '0;
    end else begin
      count_row <= row;
    end
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    logic [5:0] count;
    logic [5:0] best_count;
    logic [3:0] best_class;
    logic       best_muon;
    logic       zone_clk;

    assign count = counts[6*zone +: 6];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (classify_enable[zone]),
      .scan_en   (scan_en),
      .gated_clk (zone_clk)
    );

    always_ff @(posedge zone_clk) begin
      if (!reset_n) begin
        best_count <= '0;
        best_class <= '0;
        best_muon <= 1'b0;
      end else if (count_row == 4'd0 || count > best_count) begin
        best_count <= count;
        best_class <= count_row;
        best_muon <= (count_row != 4'd0);
      end
    end

    assign candidate[zone] = zone_busy[zone] && best_muon;
    assign class_index[4*zone +: 4] = best_class;
    assign quality[6*zone +: 6] = best_count;
  end

endmodule
