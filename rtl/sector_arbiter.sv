// Best two zones of the sector by quality, into the tile output register.
// Every pair of zones is compared once, the lower zone winning a tie, so the
// candidates are in a strict order. The candidate that no other candidate
// passes goes first, and the one that exactly one other passes goes second.
module sector_arbiter #(
  parameter int ZONES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_n,
  input  logic [ZONES-1:0]    candidate,
  input  logic [ZONES*4-1:0]  class_index,
  input  logic [ZONES*6-1:0]  quality,
  input  logic                candidate_load,
  output logic [27:0]         cand_data
);

  // ahead[i][j]: zone i goes before zone j when both have a candidate
  logic [ZONES-1:0] ahead [ZONES];

  for (genvar upper = 0; upper < ZONES; upper++) begin : g_upper
    for (genvar lower = 0; lower < ZONES; lower++) begin : g_lower
      if (upper < lower) begin : g_compare
        assign ahead[upper][lower] = quality[6*upper +: 6] >= quality[6*lower +: 6];
      end else if (upper > lower) begin : g_mirror
        assign ahead[upper][lower] = !(quality[6*lower +: 6] >= quality[6*upper +: 6]);
      end else begin : g_self
        assign ahead[upper][lower] = 1'b0;
      end
    end
  end

  // Rank of each candidate
  logic [ZONES-1:0] first;
  logic [ZONES-1:0] second;

  always_comb begin
    logic passed_once;
    logic passed_twice;
    for (int zone = 0; zone < ZONES; zone++) begin
      passed_once = 1'b0;
      passed_twice = 1'b0;
      for (int other = 0; other < ZONES; other++) begin
        passed_twice = passed_twice || (passed_once && candidate[other] && ahead[other][zone]);
        passed_once = passed_once || (candidate[other] && ahead[other][zone]);
      end
      first[zone] = candidate[zone] && !passed_once;
      second[zone] = candidate[zone] && passed_once && !passed_twice;
    end
  end

  // Selected fields, all zero when no zone is selected
  logic [13:0] best;
  logic [13:0] next_best;

  always_comb begin
    best = '0;
    next_best = '0;
    for (int zone = 0; zone < ZONES; zone++) begin
      best |= {3'(zone), quality[6*zone +: 6], class_index[4*zone +: 4], 1'b1} & {14{first[zone]}};
      next_best |= {3'(zone), quality[6*zone +: 6], class_index[4*zone +: 4], 1'b1} & {14{second[zone]}};
    end
  end

  // Tile output register
  logic output_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (candidate_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      cand_data <= '0;
    end else begin
      cand_data <= {next_best, best};
    end
  end

endmodule
