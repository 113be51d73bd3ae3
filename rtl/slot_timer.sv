// Slot timer of the spine. After reset it waits for two sector-0 first-beat flags 26 or
// 27 cycles apart and from then on runs slots of 26 and 27 cycles in turn until the next
// reset. The slot that starts at the second flag only locks the timer, so the sector
// fronts of every row run on registered slot state and never on sector 0's pins. The
// timer also numbers the crossings and raises the strobes that the spine's steps run on.
module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sector0_valid,
  input  logic        sector0_first,
  input  logic        number_load,
  input  logic [11:0] number_value,
  output logic [5:0]  row_start,
  output logic [5:0]  row_beat,
  output logic [5:0]  row_early,
  output logic [5:0]  row_last_beat,
  output logic [5:0]  row_locked,
  output logic [5:0]  row_load,
  output logic        window_now,
  output logic        window_stage,
  output logic        window_first,
  output logic        window_last,
  output logic        snapshot_strobe,
  output logic        slot_strobe,
  output logic        decide_strobe,
  output logic        capture_strobe,
  output logic [11:0] crossing_number,
  output logic        abort_gap
);

  localparam logic [11:0] LAST_NUMBER = 12'd3563;
  localparam logic [11:0] GAP_FIRST = 12'd3447;

  logic [2:0] arm_count;
  logic       reference_valid;
  logic [4:0] reference_count;
  logic       lock_armed;
  logic       locked;
  logic       live;
  logic [4:0] slot_cycle;
  logic       slot_long;

  // Acquisition
  // The sector-0 pins are registered first, because they lie at the far north end of the
  // west edge. The acquisition then runs one cycle behind the pins: the timer leaves
  // reset in pin cycle 1, so arm_count reaches four in cycle 5, when the registers hold
  // the flag of pin cycle 4, and a lock seen in cycle t+1 makes t+2 slot cycle 2. The
  // flag of the cycle before the reset ends is never used, since the timer is not armed.
  logic pin_valid;
  logic pin_first;
  logic flag0;
  logic armed;
  logic lock_now;
  logic slot_last;

  always_ff @(posedge clk) begin
    pin_valid <= sector0_valid;
    pin_first <= sector0_first;
  end

  assign flag0 = pin_valid & pin_first;

  assign armed = arm_count[2];
  assign lock_now = lock_armed & flag0;
  assign slot_last = slot_long ? (slot_cycle == 5'd26) : (slot_cycle == 5'd25);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_count <= 3'd0;
      reference_valid <= 1'b0;
      reference_count <= 5'd0;
      locked <= 1'b0;
      live <= 1'b0;
      slot_cycle <= 5'd0;
      slot_long <= 1'b0;
    end else if (locked) begin
      live <= live | slot_last;
      slot_cycle <= slot_last ? 5'd0 : slot_cycle + 5'd1;
      slot_long <= slot_last ? ~slot_long : slot_long;
    end else begin
      arm_count <= armed ? arm_count : arm_count + 3'd1;
      if (lock_now) begin
        locked <= 1'b1;
        reference_valid <= 1'b0;
        slot_cycle <= 5'd2;
        slot_long <= (reference_count == 5'd26);
      end else if (armed & flag0) begin
        reference_valid <= 1'b1;
        reference_count <= 5'd1;
      end else if (reference_count == 5'd27) begin
        reference_valid <= 1'b0;
      end else begin
        reference_count <= reference_count + 5'd1;
      end
    end
  end

  // Next pin cycle
  // Only the timer's own flag register sees the pin. The first live slot starts when the
  // locking slot ends, so its state comes from registers alone.
  logic       live_next;
  logic [4:0] cycle_next;
  logic       lock_armed_next;

  assign live_next = live | (locked & slot_last);
  assign cycle_next = slot_last ? 5'd0 : slot_cycle + 5'd1;
  assign lock_armed_next = ~locked & reference_valid & ~flag0
                         & ((reference_count == 5'd25) | (reference_count == 5'd26));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_armed <= 1'b0;
    end else begin
      lock_armed <= lock_armed_next;
    end
  end

  // Row copies for the sector fronts
  for (genvar r = 0; r < 6; r++) begin : g_row
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_start[r] <= 1'b0;
        row_beat[r] <= 1'b0;
        row_early[r] <= 1'b0;
        row_last_beat[r] <= 1'b0;
        row_locked[r] <= 1'b0;
        row_load[r] <= 1'b1;
      end else begin
        row_start[r] <= locked & slot_last;
        row_beat[r] <= live_next & (cycle_next <= 5'd7);
        row_early[r] <= live_next & (cycle_next <= 5'd5);
        row_last_beat[r] <= live_next & (cycle_next == 5'd7);
        row_locked[r] <= live_next;
        row_load[r] <= ~live_next | (cycle_next <= 5'd8);
      end
    end
  end

  // Configuration window and strobes
  // window_now describes the current pin cycle and gates the decoder's beat register.
  // The other window flags describe the pin cycle before, like the registered beat.
  // The strobes are high in S+1, S+2 and S+7 of every slot, and the capture strobe in
  // S+84 of the crossing three slots back. Three slots take 79 or 80 cycles, so that is
  // slot cycle 5 of a 27-cycle slot and slot cycle 4 of a 26-cycle one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_now <= 1'b0;
      window_stage <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      snapshot_strobe <= 1'b0;
      slot_strobe <= 1'b0;
      decide_strobe <= 1'b0;
      capture_strobe <= 1'b0;
    end else begin
      window_now <= live_next & (cycle_next >= 5'd8);
      window_stage <= window_now;
      window_first <= live & (slot_cycle == 5'd8);
      window_last <= live & slot_last;
      snapshot_strobe <= live & (slot_cycle == 5'd0);
      slot_strobe <= live & (slot_cycle == 5'd1);
      decide_strobe <= live & (slot_cycle == 5'd6);
      capture_strobe <= live & (slot_cycle == (slot_long ? 5'd4 : 5'd3));
    end
  end

  // Crossing number
  // The number of a slot is taken from next_number one cycle after the slot starts, which
  // leaves time for a load decoded from the last beat of the previous window.
  logic [11:0] next_number;
  logic        number_clock;
  logic        next_clock;

  clock_gate u_number_gate (
    .clk       (clk),
    .enable    (snapshot_strobe | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (number_clock)
  );

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (snapshot_strobe | number_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_clock)
  );

  always_ff @(posedge number_clock) begin
    if (!rst_n) begin
      crossing_number <= 12'd0;
    end else begin
      crossing_number <= next_number;
    end
  end

  always_ff @(posedge next_clock) begin
    if (!rst_n) begin
      next_number <= 12'd0;
    end else if (number_load) begin
      next_number <= number_value;
    end else if (next_number == LAST_NUMBER) begin
      next_number <= 12'd0;
    end else begin
      next_number <= next_number + 12'd1;
    end
  end

  assign abort_gap = (crossing_number >= GAP_FIRST);

endmodule
