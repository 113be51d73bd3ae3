// Spine register of one sector stream. Each pin beat is registered once and drives the
// tile's hit ports, framed by the slot timer rather than by the sender's flags, and the
// crossing is judged from the pin flags so that hit_cancel leaves with beat 7. The front
// also raises the sector's alignment error events and its early busy flag.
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

  // Pin cycle framing
  logic start_now;
  logic beat_now;
  logic early_now;
  logic active_now;
  logic flag;

  assign start_now = slot_start;
  assign beat_now = slot_beat;
  assign early_now = slot_early;
  assign active_now = slot_locked;
  assign flag = in_valid & in_first;

  // Beat register
  // The data pins go straight into the register and the valid bit is applied after it,
  // so that in_valid, which crosses the western tile to reach an eastern sector's front,
  // drives a few gates only. The gate is open in slot cycles 0 to 8 and while the timer
  // is unlocked, so the valid bit clears after beat 7 and hit_data is zero in the window.
  logic        first_seen;
  logic        extra_seen;
  logic        early_open;
  logic        beat_valid;
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic        low_clock;
  logic        high_clock;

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

  always_ff @(posedge low_clock) begin
    data_low <= in_data[31:0];
    beat_valid <= in_valid & beat_now;
    first_seen <= start_now ? flag : first_seen;
    extra_seen <= ~start_now & (extra_seen | flag);
  end

  always_ff @(posedge high_clock) begin
    data_high <= in_data[63:32];
    early_open <= early_now;
  end

  assign hit_data = {data_high, data_low} & {64{beat_valid}};

  // Framing and acceptance
  // An alignment error is a flag outside slot cycle 0 or a missing one in it.
  logic accepted_now;

  assign accepted_now = first_seen & ~extra_seen & ~flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_first <= 1'b0;
      hit_cancel <= 1'b0;
      align_error <= 1'b0;
    end else begin
      hit_valid <= beat_now;
      hit_first <= start_now;
      hit_cancel <= slot_last_beat & ~accepted_now;
      align_error <= active_now & (flag ^ start_now);
    end
  end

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
