// Weight row register with a clock gate per field group
module weight_row_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   field_load,
  input  logic [725:0] row_in,
  output logic [725:0] row_out
);

  // Field groups
  // Groups 0 to 7 are the a words, 8 to 15 the b words, 16 to 19 the layer-2 weights, 20
  // the layer-3 weights, 21 the layer-1 thresholds and 22 the layer-2 thresholds. Bit 0 of
  // field_load loads the a words and the layer-1 thresholds, bit 1 the b words, bit 2 the
  // layer-2 fields and bit 3 layer 3.
  for (genvar group = 0; group < 23; group++) begin : g_group
    localparam int LOW = (group < 21) ? 32 * group : ((group == 21) ? 672 : 708);
    localparam int WIDTH = (group < 21) ? 32 : ((group == 21) ? 36 : 18);
    localparam int LOAD = (group < 8 || group == 21) ? 0 :
                          (group < 16) ? 1 :
                          (group == 20) ? 3 : 2;

    logic             group_clock;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (field_load[LOAD]),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      word <= row_in[LOW +: WIDTH];
    end

    assign row_out[LOW +: WIDTH] = word;
  end

endmodule
