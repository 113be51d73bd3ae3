// Hit bitmap, zones and occupancy of the sector tile. The eight beats of a
// crossing are written into the bitmap one 64-bit group at a time, the
// cancel flag with beat 7. One cycle after the bitmap is complete every
// zone's busy flag is registered, and at round start each busy zone's 128
// bits are copied into the layer-1 activations, which hold still for the
// whole round while the next crossing fills the bitmap.
module zone_former #(
  parameter int ZONES = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset_n,
  input  logic [63:0]          hit_data,
  input  logic                 hit_cancel,
  input  logic [7:0]           beat_load,
  input  logic                 busy_load,
  input  logic [ZONES-1:0]     load_enable,
  output logic [ZONES-1:0]     zone_busy,
  output logic [ZONES*128-1:0] activations,
  output logic                 busy_clk
);

  // First column of zone k, 8 * round(12k / (ZONES - 1))
  function automatic int zone_start(input int zone);
    return 8 * ((24 * zone + ZONES - 1) / (2 * (ZONES - 1)));
  endfunction

  // Beat capture
  logic [63:0] bitmap [8];
  logic        cancel;

  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    logic        gated_clk;
    logic [63:0] captured;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_load[beat]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        captured <= '0;
      end else begin
        captured <= hit_data;
      end
    end

    assign bitmap[beat] = captured;

    if (beat == 7) begin : g_cancel
      always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
          cancel <= 1'b0;
        end else begin
          cancel <= hit_cancel;
        end
      end
    end
  end

  // Zones and occupancy
  logic [127:0]     station_row [4];
  logic [ZONES-1:0] busy;

  for (genvar station = 0; station < 4; station++) begin : g_station
    assign station_row[station] = {bitmap[2*station+1], bitmap[2*station]};
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    localparam int START = zone_start(zone);

    logic [127:0] bits;
    logic [3:0]   station_hit;

    for (genvar station = 0; station < 4; station++) begin : g_station
      assign bits[32*station +: 32] = station_row[station][START +: 32];
      assign station_hit[station] = |bits[32*station +: 32];
    end

    assign busy[zone] = !cancel
                        && ((station_hit[0] && (station_hit[1] || station_hit[2] || station_hit[3]))
                        || (station_hit[1] && (station_hit[2] || station_hit[3]))
                        || (station_hit[2] && station_hit[3]));

    // Layer-1 activations
    logic activation_clk;

    clock_gate u_activation_gate (
      .clk       (clk),
      .enable    (load_enable[zone]),
      .scan_en   (scan_en),
      .gated_clk (activation_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [63:0] loaded;

      always_ff @(posedge activation_clk) begin
        if (!reset_n) begin
          loaded <= '0;
        end else begin
          loaded <= bits[64*half +: 64];
        end
      end

      assign activations[128*zone + 64*half +: 64] = loaded;
    end
  end

  // Occupancy register. Its gated clock also serves the occupancy history in
  // the tile control, which loads on the same busy_load.
  clock_gate u_busy_gate (
    .clk       (clk),
    .enable    (busy_load),
    .scan_en   (scan_en),
    .gated_clk (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!reset_n) begin
      zone_busy <= '0;
    end else begin
      zone_busy <= busy;
    end
  end

endmodule
