// Schedule, occupancy history and weight isolation of the sector tile. The
// slot steps follow hit_first through the eight beats, and a round counter
// started after beat 7 times the round and its pipelines, so the schedule
// needs no other input. Every clock-gate enable is a register set one cycle
// ahead and forced high by reset. Weights reach a zone's trees only while
// that zone is busy in the crossing of the weights' layer.
module tile_control #(
  parameter int ZONES          = 4,
  parameter int LAYER1_STAGES  = 2,
  parameter int LAYER2_STAGES  = 2
) (
  input  logic                  clk,
  input  logic                  busy_clk,
  input  logic                  scan_en,
  input  logic                  reset_n,
  input  logic                  hit_first,
  input  logic [ZONES-1:0]      zone_busy,
  input  logic [511:0]          layer1_weights,
  input  logic [127:0]          layer2_weights,
  input  logic [31:0]           layer3_weights,
  output logic [7:0]            beat_load,
  output logic                  busy_load,
  output logic [ZONES-1:0]      zone_load,
  output logic [ZONES-1:0]      layer1_load,
  output logic [ZONES-1:0]      layer2_load,
  output logic [ZONES-1:0]      layer1_compute,
  output logic [ZONES-1:0]      layer2_compute,
  output logic [ZONES-1:0]      layer3_compute,
  output logic                  layer1_threshold,
  output logic                  layer2_threshold,
  output logic [ZONES-1:0]      layer1_shift,
  output logic [ZONES-1:0]      layer2_shift,
  output logic                  row_enable,
  output logic [ZONES-1:0]      classify_enable,
  output logic                  candidate_load,
  output logic [ZONES-1:0]      layer3_busy,
  output logic [ZONES*512-1:0]  layer1_isolated,
  output logic [ZONES*128-1:0]  layer2_isolated,
  output logic [ZONES*32-1:0]   layer3_isolated
);

  // Slot steps, step j in cycle T+1+j
  logic [7:0] slot_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_step <= '0;
    end else begin
      slot_step <= {slot_step[6:0], hit_first};
    end
  end

  // Beat enables and occupancy load. The beat enables repeat the slot steps
  // but reset to 1, so that the bitmap takes its reset, while the slot steps
  // reset to 0, so that no crossing starts out of reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_load <= '1;
      busy_load <= 1'b1;
    end else begin
      beat_load <= {slot_step[6:0], hit_first};
      busy_load <= slot_step[7];
    end
  end

  // Round counter, value v in cycle R-3+v
  localparam logic [4:0] IDLE = 5'd31;

  logic [4:0] round_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_count <= IDLE;
    end else if (slot_step[7]) begin
      round_count <= '0;
    end else if (round_count != IDLE) begin
      round_count <= round_count + 5'd1;
    end
  end

  // An enable that is on in cycle R+e is set while the counter reads e+2
  function automatic logic in_range(input logic [4:0] value, input int first, input int last);
    return (int'(value) >= first) && (int'(value) <= last);
  endfunction

  logic round_load;
  logic layer1_window;
  logic layer2_window;
  logic layer3_window;
  logic layer1_shift_window;
  logic layer2_shift_window;
  logic classify_window;

  assign round_load = (round_count == 5'd1);
  assign layer1_window = in_range(round_count, 2, 16 + LAYER1_STAGES);
  assign layer2_window = in_range(round_count, 2, 16 + LAYER2_STAGES);
  assign layer3_window = in_range(round_count, 2, 17);
  assign layer1_shift_window = in_range(round_count, 2 + LAYER1_STAGES, 17 + LAYER1_STAGES);
  assign layer2_shift_window = in_range(round_count, 2 + LAYER2_STAGES, 17 + LAYER2_STAGES);
  assign classify_window = in_range(round_count, 3, 18);

  // Busy flags of crossings n-1 and n-2, shifted on the occupancy register's
  // gated clock as crossing n's are registered
  logic [ZONES-1:0] layer2_busy;

  always_ff @(posedge busy_clk) begin
    if (!reset_n) begin
      layer2_busy <= '0;
      layer3_busy <= '0;
    end else begin
      layer2_busy <= zone_busy;
      layer3_busy <= layer2_busy;
    end
  end

  // Gate enables
  logic isolate_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      isolate_load <= 1'b1;
      zone_load <= '1;
      layer1_load <= '1;
      layer2_load <= '1;
      layer1_compute <= '1;
      layer2_compute <= '1;
      layer3_compute <= '1;
      layer1_threshold <= 1'b1;
      layer2_threshold <= 1'b1;
      layer1_shift <= '1;
      layer2_shift <= '1;
      row_enable <= 1'b1;
      classify_enable <= '1;
      candidate_load <= 1'b1;
    end else begin
      isolate_load <= (round_count == 5'd0);
      zone_load <= {ZONES{round_load}} & zone_busy;
      layer1_load <= {ZONES{round_load}} & layer2_busy;
      layer2_load <= {ZONES{round_load}} & layer3_busy;
      layer1_compute <= {ZONES{layer1_window}} & zone_busy;
      layer2_compute <= {ZONES{layer2_window}} & layer2_busy;
      layer3_compute <= {ZONES{layer3_window}} & layer3_busy;
      layer1_threshold <= layer1_window && (zone_busy != '0);
      layer2_threshold <= layer2_window && (layer2_busy != '0);
      layer1_shift <= {ZONES{layer1_shift_window}} & zone_busy;
      layer2_shift <= {ZONES{layer2_shift_window}} & layer2_busy;
      row_enable <= layer3_window && (layer3_busy != '0);
      classify_enable <= {ZONES{classify_window}} & layer3_busy;
      candidate_load <= (round_count == 5'd19);
    end
  end

  // Isolation flags, one flop per 32 weight bits of layers 1 and 2. Each copy
  // is a kept register of its own, so that synthesis does not merge them.
  localparam int LAYER1_COPIES = 16;
  localparam int LAYER2_COPIES = 4;

  logic isolate_clk;

  clock_gate u_isolate_gate (
    .clk       (clk),
    .enable    (isolate_load),
    .scan_en   (scan_en),
    .gated_clk (isolate_clk)
  );

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    for (genvar copy = 0; copy < LAYER1_COPIES; copy++) begin : g_layer1
      (* keep *) logic isolate;

      (* keep *)
      always_ff @(posedge isolate_clk) begin
        if (!reset_n) begin
          isolate <= 1'b0;
        end else begin
          isolate <= zone_busy[zone];
        end
      end

      assign layer1_isolated[512*zone + 32*copy +: 32] = layer1_weights[32*copy +: 32] & {32{isolate}};
    end

    for (genvar copy = 0; copy < LAYER2_COPIES; copy++) begin : g_layer2
      (* keep *) logic isolate;

      (* keep *)
      always_ff @(posedge isolate_clk) begin
        if (!reset_n) begin
          isolate <= 1'b0;
        end else begin
          isolate <= layer2_busy[zone];
        end
      end

      assign layer2_isolated[128*zone + 32*copy +: 32] = layer2_weights[32*copy +: 32] & {32{isolate}};
    end

    // Layer 3 has a single-stage tree, so its flags drive 8 bits each
    for (genvar copy = 0; copy < 4; copy++) begin : g_layer3
      (* keep *) logic isolate;

      (* keep *)
      always_ff @(posedge isolate_clk) begin
        if (!reset_n) begin
          isolate <= 1'b0;
        end else begin
          isolate <= layer3_busy[zone];
        end
      end

      assign layer3_isolated[32*zone + 8*copy +: 8] = layer3_weights[8*copy +: 8] & {8{isolate}};
    end
  end

endmodule
