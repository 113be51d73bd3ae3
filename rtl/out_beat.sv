// Crossing context, sticky error bits and the out_* register. Each slot pushes one
// context entry in S+2, and the entry reaches the last place in S+3 of the third slot
// after, before the crossing's candidates are captured. Alignment errors reach their
// sticky bits three cycles after their pin cycle and configuration errors two, so the
// entry takes the alignment bits in S+2 and the configuration bit from a copy taken in
// S+1, and both hold exactly the errors of the pin cycles before the slot. The out_*
// register takes the registered reset, one cycle after the pin, because the pin lies at
// the south end and the register beside tile row 4. A beat that is due in the first cycle
// with rst_n low at the pins therefore still leaves; from the next cycle out_valid is low
// and out_data is zero.
module out_beat (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             snapshot_strobe,
  input  logic             slot_strobe,
  input  logic [11:0]      crossing_number,
  input  logic             slot_valid,
  input  logic             slot_set,
  input  logic             swap_taken,
  input  logic [11:0]      align_error,
  input  logic             config_error,
  input  logic             ranked,
  input  logic [3:0][17:0] best,
  output logic             keep,
  output logic [127:0]     out_data,
  output logic             out_valid
);

  // Sticky error bits
  logic [11:0] align_sticky;
  logic        config_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_sticky <= 12'd0;
      config_sticky <= 1'b0;
    end else begin
      align_sticky <= align_sticky | align_error;
      config_sticky <= config_sticky | config_error;
    end
  end

  // Configuration error snapshot of the newest crossing
  logic config_snapshot;
  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_strobe | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!rst_n) begin
      config_snapshot <= 1'b0;
    end else begin
      config_snapshot <= config_sticky;
    end
  end

  // Context pipeline
  // Place 0 is crossing n, places 1 to 3 are crossings n-1 to n-3. A swap in slot n
  // marks the two crossings that move into places 1 and 2.
  logic [3:0]       exists;
  logic [3:0][11:0] number;
  logic [3:0]       weights_valid;
  logic [3:0]       weight_set;
  logic [3:1]       swapped;
  logic [3:1][12:0] errors;
  logic [1:0]       context_clock;

  for (genvar g = 0; g < 2; g++) begin : g_context_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_strobe | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (context_clock[g])
    );
  end

  always_ff @(posedge context_clock[0]) begin
    if (!rst_n) begin
      exists <= 4'd0;
      number <= '0;
      weights_valid <= 4'd0;
      weight_set <= 4'd0;
    end else begin
      exists <= {exists[2:0], 1'b1};
      number <= {number[2:0], crossing_number};
      weights_valid <= {weights_valid[2:0], slot_valid};
      weight_set <= {weight_set[2:0], slot_set};
    end
  end

  always_ff @(posedge context_clock[1]) begin
    if (!rst_n) begin
      swapped <= 3'd0;
      errors <= '0;
    end else begin
      swapped <= {swapped[2], swapped[1] | swap_taken, swap_taken};
      errors <= {errors[2:1], {align_sticky, config_snapshot}};
    end
  end

  assign keep = weights_valid[3] & ~swapped[3];

  // Output register
  logic        beat_load;
  logic [99:0] beat;

  assign beat = {errors[3], swapped[3], weight_set[3], weights_valid[3], number[3], best[3], best[2], best[1], best[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_load <= 1'b0;
    end else begin
      beat_load <= ranked & exists[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_load;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_out
    logic        beat_clock;
    logic [24:0] part;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      if (!rst_n) begin
        part <= 25'd0;
      end else begin
        part <= beat[25*g+24:25*g];
      end
    end

    assign out_data[25*g+24:25*g] = part;
  end

  assign out_data[127:100] = 28'd0;

endmodule
