// Sector tile of Harrier-MPC. Each crossing's eight beats form the hit
// bitmap and its zones, and the zones go through the three layers in the
// rounds of this slot and the next two, where every weight row serves layer 1
// of one crossing, layer 2 of the one before and layer 3 of the one before
// that. The best two zones reach cand_data 83 cycles after hit_first.
module harrier_tile #(
  parameter int ZONES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [63:0]  hit_data,
  input  logic         hit_valid,
  input  logic         hit_first,
  input  logic         hit_cancel,
  input  logic [725:0] wt_data,
  input  logic [3:0]   wt_row,
  input  logic         wt_valid,
  input  logic [2:0]   wt_en,
  output logic [27:0]  cand_data
);

  localparam int LAYER1_STAGES = 2;
  localparam int LAYER2_STAGES = 2;

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // Tile reset. Like the data ports it is one register deep, so the first
  // hit_first that is taken is the one in the cycle after rst_n rises.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input register, hit fields. The valid and enable ports are sampled by the
  // enable latches of the input register's gates and need no flop of their own.
  logic        hit_clk;
  logic [63:0] hit_data_q;
  logic        hit_cancel_q;

  clock_gate u_hit_gate (
    .clk       (clk),
    .enable    (hit_valid || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (!reset_n) begin
      hit_data_q <= '0;
      hit_cancel_q <= 1'b0;
    end else begin
      hit_data_q <= hit_data;
      hit_cancel_q <= hit_cancel;
    end
  end

  // Input register, weight fields per layer
  logic [2:0] layer_enable;

  assign layer_enable = ({3{wt_valid}} & wt_en) | {3{!reset_n}};

  logic [511:0] layer1_weights;
  logic [35:0]  layer1_thresholds;
  logic [127:0] layer2_weights;
  logic [17:0]  layer2_thresholds;
  logic [31:0]  layer3_weights;
  logic [3:0]   row;

  logic layer1_clk;

  clock_gate u_layer1_gate (
    .clk       (clk),
    .enable    (layer_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (layer1_clk)
  );

  for (genvar neuron = 0; neuron < 4; neuron++) begin : g_layer1_weights
    logic [127:0] field;

    always_ff @(posedge layer1_clk) begin
      if (!reset_n) begin
        field <= '0;
      end else begin
        field <= wt_data[128*neuron +: 128];
      end
    end

    assign layer1_weights[128*neuron +: 128] = field;
  end

  always_ff @(posedge layer1_clk) begin
    if (!reset_n) begin
      layer1_thresholds <= '0;
    end else begin
      layer1_thresholds <= wt_data[707:672];
    end
  end

  logic layer2_clk;

  clock_gate u_layer2_gate (
    .clk       (clk),
    .enable    (layer_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (layer2_clk)
  );

  always_ff @(posedge layer2_clk) begin
    if (!reset_n) begin
      layer2_weights <= '0;
      layer2_thresholds <= '0;
    end else begin
      layer2_weights <= wt_data[639:512];
      layer2_thresholds <= wt_data[725:708];
    end
  end

  logic layer3_clk;

  clock_gate u_layer3_gate (
    .clk       (clk),
    .enable    (layer_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (layer3_clk)
  );

  always_ff @(posedge layer3_clk) begin
    if (!reset_n) begin
      layer3_weights <= '0;
      row <= '0;
    end else begin
      layer3_weights <= wt_data[671:640];
      row <= wt_row;
    end
  end

  // Schedule and isolation
  logic [7:0]          beat_load;
  logic                busy_load;
  logic [ZONES-1:0]    zone_busy;
  logic                busy_clk;
  logic [ZONES-1:0]    zone_load;
  logic [ZONES-1:0]    layer1_load;
  logic [ZONES-1:0]    layer2_load;
  logic [ZONES-1:0]    layer1_compute;
  logic [ZONES-1:0]    layer2_compute;
  logic [ZONES-1:0]    layer3_compute;
  logic                layer1_threshold;
  logic                layer2_threshold;
  logic [ZONES-1:0]    layer1_shift;
  logic [ZONES-1:0]    layer2_shift;
  logic                row_enable;
  logic [ZONES-1:0]    classify_enable;
  logic                candidate_load;
  logic [ZONES-1:0]    layer3_busy;
  logic [ZONES*512-1:0] layer1_isolated;
  logic [ZONES*128-1:0] layer2_isolated;
  logic [ZONES*32-1:0]  layer3_isolated;

  tile_control #(
    .ZONES         (ZONES),
    .LAYER1_STAGES (LAYER1_STAGES),
    .LAYER2_STAGES (LAYER2_STAGES)
  ) u_control (
    .clk              (clk),
    .busy_clk         (busy_clk),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .hit_first        (hit_first),
    .zone_busy        (zone_busy),
    .layer1_weights   (layer1_weights),
    .layer2_weights   (layer2_weights),
    .layer3_weights   (layer3_weights),
    .beat_load        (beat_load),
    .busy_load        (busy_load),
    .zone_load        (zone_load),
    .layer1_load      (layer1_load),
    .layer2_load      (layer2_load),
    .layer1_compute   (layer1_compute),
    .layer2_compute   (layer2_compute),
    .layer3_compute   (layer3_compute),
    .layer1_threshold (layer1_threshold),
    .layer2_threshold (layer2_threshold),
    .layer1_shift     (layer1_shift),
    .layer2_shift     (layer2_shift),
    .row_enable       (row_enable),
    .classify_enable  (classify_enable),
    .candidate_load   (candidate_load),
    .layer3_busy      (layer3_busy),
    .layer1_isolated  (layer1_isolated),
    .layer2_isolated  (layer2_isolated),
    .layer3_isolated  (layer3_isolated)
  );

  // Bitmap and zones
  logic [ZONES*128-1:0] zone_activations;

  zone_former #(
    .ZONES (ZONES)
  ) u_zones (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_n     (reset_n),
    .hit_data    (hit_data_q),
    .hit_cancel  (hit_cancel_q),
    .beat_load   (beat_load),
    .busy_load   (busy_load),
    .load_enable (zone_load),
    .zone_busy   (zone_busy),
    .activations (zone_activations),
    .busy_clk    (busy_clk)
  );

  // Network
  logic [ZONES*64-1:0] layer1_outputs;
  logic [ZONES*32-1:0] layer2_outputs;
  logic [ZONES*6-1:0]  layer3_counts;

  bnn_layer #(
    .ZONES     (ZONES),
    .INPUTS    (128),
    .NEURONS   (4),
    .STAGES    (LAYER1_STAGES),
    .THRESHOLD (1'b1)
  ) u_layer1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .weights          (layer1_isolated),
    .thresholds       (layer1_thresholds),
    .activations      (zone_activations),
    .compute_enable   (layer1_compute),
    .threshold_enable (layer1_threshold),
    .shift_enable     (layer1_shift),
    .load_enable      (layer1_load),
    .outputs          (layer1_outputs)
  );

  bnn_layer #(
    .ZONES     (ZONES),
    .INPUTS    (64),
    .NEURONS   (2),
    .STAGES    (LAYER2_STAGES),
    .THRESHOLD (1'b1)
  ) u_layer2 (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .weights          (layer2_isolated),
    .thresholds       (layer2_thresholds),
    .activations      (layer1_outputs),
    .compute_enable   (layer2_compute),
    .threshold_enable (layer2_threshold),
    .shift_enable     (layer2_shift),
    .load_enable      (layer2_load),
    .outputs          (layer2_outputs)
  );

  // Layer 3 has no threshold, so its shift and load controls are tied off
  bnn_layer #(
    .ZONES     (ZONES),
    .INPUTS    (32),
    .NEURONS   (1),
    .STAGES    (1),
    .THRESHOLD (1'b0)
  ) u_layer3 (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .weights          (layer3_isolated),
    .thresholds       (9'd0),
    .activations      (layer2_outputs),
    .compute_enable   (layer3_compute),
    .threshold_enable (1'b0),
    .shift_enable     ('0),
    .load_enable      ('0),
    .outputs          (layer3_counts)
  );

  // Argmax and the best two zones
  logic [ZONES-1:0]   candidate;
  logic [ZONES*4-1:0] class_index;
  logic [ZONES*6-1:0] quality;

  classifier #(
    .ZONES (ZONES)
  ) u_classifier (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_n         (reset_n),
    .row             (row),
    .row_enable      (row_enable),
    .counts          (layer3_counts),
    .classify_enable (classify_enable),
    .zone_busy       (layer3_busy),
    .candidate       (candidate),
    .class_index     (class_index),
    .quality         (quality)
  );

  sector_arbiter #(
    .ZONES (ZONES)
  ) u_arbiter (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .candidate      (candidate),
    .class_index    (class_index),
    .quality        (quality),
    .candidate_load (candidate_load),
    .cand_data      (cand_data)
  );

endmodule
