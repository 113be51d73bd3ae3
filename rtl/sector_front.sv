// Spine register of one sector stream. Each pin goes straight into a register, and the
// beat then drives the tile's hit ports, framed by the slot timer rather than by the
// sender's flags. The crossing is judged from the registered flags so that hit_cancel
// still leaves with beat 7, and the front raises the sector's alignment error events and
// its early busy flag.
module sector_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        slot_start,
  input  logic        slot_beat,
  input  logic        slot_early,
  input  logic        slot_last_beat,
  input  logic        slot_locked,
  input  logic        load,
  output logic [63:0] hit_data,
  output logic        hit_valid,
  output logic        hit_first,
  output logic        hit_cancel,
  output logic        early_busy,
  output logic        align_error
);

  // Pin registers
  // Every input pin meets a flop first, with nothing in front, because an eastern
  // sector's pins reach the spine only across the western tile. The flags are taken
  // every cycle and the data only in the cycles that the timer frames.
  logic        pin_valid;
  logic        pin_first;
  logic        pin_flag;
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic        low_clock;
  logic        high_clock;

  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    pin_first <= in_first;
  end

  assign pin_flag = pin_valid & pin_first;

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  // Beat
  // The data gate is open in slot cycles 0 to 8 and while the timer is unlocked, so the
  // beat flag clears after beat 7 and hit_data is zero in the window.
  logic beat_open;
  logic early_open;
  logic beat_valid;

  always_ff @(posedge low_clock) begin
    data_low <= in_data[31:0];
    beat_open <= slot_beat;
  end

  always_ff @(posedge high_clock) begin
    data_high <= in_data[63:32];
    early_open <= slot_early;
  end

  assign beat_valid = pin_valid & beat_open;
  assign hit_data = {data_high, data_low} & {64{beat_valid}};

  // Framing and acceptance
  // The slot state is delayed by one cycle to meet the registered flags. A crossing is
  // accepted with a flag in slot cycle 0 and none in cycles 1 to 7. hit_cancel goes with
  // beat 7, so the flag of cycle 7 reaches it through a single gate, and the verdict on
  // cycles 0 to 6 is registered beside it.
  logic start_late;
  logic locked_late;
  logic last_late;
  logic first_seen;
  logic extra_seen;
  logic first_next;
  logic extra_next;
  logic rejected;

  assign first_next = start_late ? pin_flag : first_seen;
  assign extra_next = ~start_late & (extra_seen | pin_flag);

  always_ff @(posedge clk) begin
    start_late <= slot_start;
    first_seen <= first_next;
    extra_seen <= extra_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_first <= 1'b0;
      last_late <= 1'b0;
      locked_late <= 1'b0;
      rejected <= 1'b0;
      align_error <= 1'b0;
    end else begin
      hit_valid <= slot_beat;
      hit_first <= slot_start;
      last_late <= slot_last_beat;
      locked_late <= slot_locked;
      rejected <= slot_last_beat & ~(first_next & ~extra_next);
      align_error <= locked_late & (pin_flag ^ start_late);
    end
  end

  assign hit_cancel = rejected | (last_late & pin_flag);

  // Early busy flag
  // Beats 0 to 5 are enough, because a busy zone has hits in two stations and so one in
  // stations 0 to 2. The flag is complete in S+7 and holds until S+1 of the next slot.
  // The data bits are reduced before the valid bit is applied, so that the valid bit,
  // which also gates all 64 hit_data bits, enters the last gate only.
  logic any_hit;

  assign any_hit = beat_valid & (|{data_high, data_low});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_busy <= 1'b0;
    end else begin
      early_busy <= (~hit_first & early_busy) | (early_open & any_hit);
    end
  end

endmodule
