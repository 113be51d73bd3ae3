// One binary layer for every zone of the tile. Each row brings the weights of
// NEURONS neurons, and every zone compares them with its own activations
// (XNOR) and counts the matching bits in a popcount tree. With THRESHOLD set,
// each count becomes an activation bit that is shifted into the zone's result
// register, and at the next round start the results move to the output
// register that feeds the next layer. Without it the raw counts are the output.
module bnn_layer #(
  parameter int ZONES     = 4,
  parameter int INPUTS    = 128,
  parameter int NEURONS   = 4,
  parameter int STAGES    = 2,
  parameter bit THRESHOLD = 1'b1,
  localparam int COUNT_BITS = $clog2(INPUTS + 1),
  localparam int OUTPUT_BITS = THRESHOLD ? 16 * NEURONS : NEURONS * COUNT_BITS
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              reset_n,
  input  logic [ZONES*NEURONS*INPUTS-1:0]   weights,
  input  logic [NEURONS*9-1:0]              thresholds,
  input  logic [ZONES*INPUTS-1:0]           activations,
  input  logic [ZONES-1:0]                  compute_enable,
  input  logic                              threshold_enable,
  input  logic [ZONES-1:0]                  shift_enable,
  input  logic [ZONES-1:0]                  load_enable,
  output logic [ZONES*OUTPUT_BITS-1:0]      outputs
);

  // Thresholds follow the counts down the pipeline
  if (THRESHOLD) begin : g_threshold_pipe
    logic                 threshold_clk;
    logic [NEURONS*9-1:0] delayed [STAGES+1];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (threshold_enable),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    assign delayed[0] = thresholds;

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
      always_ff @(posedge threshold_clk) begin
        if (!reset_n) begin
          delayed[stage] <= '0;
        end else begin
          delayed[stage] <= delayed[stage-1];
        end
      end
    end
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    logic [NEURONS*COUNT_BITS-1:0] counts;
    logic                          tree_clk;

    // One gate for all of the zone's trees
    clock_gate u_tree_gate (
      .clk       (clk),
      .enable    (compute_enable[zone]),
      .scan_en   (scan_en),
      .gated_clk (tree_clk)
    );

    // XNOR and popcount per neuron
    for (genvar neuron = 0; neuron < NEURONS; neuron++) begin : g_neuron
      logic [INPUTS-1:0] agree;

      assign agree = ~(activations[INPUTS*zone +: INPUTS] ^ weights[(NEURONS*zone + neuron)*INPUTS +: INPUTS]);

      popcount #(
        .WIDTH  (INPUTS),
        .STAGES (STAGES)
      ) u_popcount (
        .clk     (tree_clk),
        .reset_n (reset_n),
        .bits    (agree),
        .count   (counts[COUNT_BITS*neuron +: COUNT_BITS])
      );
    end

    if (THRESHOLD) begin : g_activation
      logic [NEURONS-1:0]     fired;
      logic [16*NEURONS-1:0]  results;
      logic [16*NEURONS-1:0]  loaded;
      logic                   shift_clk;
      logic                   load_clk;

      // a = (count >= T) XOR I, field {I, T}
      for (genvar neuron = 0; neuron < NEURONS; neuron++) begin : g_compare
        logic [8:0] field;
        logic [7:0] count;

        assign field = g_threshold_pipe.delayed[STAGES][9*neuron +: 9];
        assign count = 8'(counts[COUNT_BITS*neuron +: COUNT_BITS]);
        assign fired[neuron] = (count >= field[7:0]) ^ field[8];
      end

      // Row k lands in bits NEURONS*k and up after the sixteenth shift
      clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (shift_enable[zone]),
        .scan_en   (scan_en),
        .gated_clk (shift_clk)
      );

      always_ff @(posedge shift_clk) begin
        if (!reset_n) begin
          results <= '0;
        end else begin
          results <= {fired, results[16*NEURONS-1:NEURONS]};
        end
      end

      // Inputs of the next layer for the next round
      clock_gate u_load_gate (
        .clk       (clk),
        .enable    (load_enable[zone]),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
      );

      always_ff @(posedge load_clk) begin
        if (!reset_n) begin
          loaded <= '0;
        end else begin
          loaded <= results;
        end
      end

      assign outputs[OUTPUT_BITS*zone +: OUTPUT_BITS] = loaded;
    end else begin : g_count
      assign outputs[OUTPUT_BITS*zone +: OUTPUT_BITS] = counts;
    end
  end

endmodule
