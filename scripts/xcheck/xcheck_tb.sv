// Four-state reset check of harrier_top. Every register starts unknown, rst_n
// is held low for the minimum 5 cycles, and from the first cycle after reset
// every control output must be known in every cycle. The inputs then follow a
// stimulus file of the testbench from its first line with rst_n high.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 5;
  localparam int MAX_CYCLES = 65536;
  localparam int STIM_BITS = 796;
  localparam int MESSAGE_LIMIT = 20;
  localparam int SECTORS = 12;

  logic         clk;
  logic         rst_n;
  logic [767:0] in_data;
  logic [11:0]  in_valid;
  logic [11:0]  in_first;
  wire  [127:0] out_data;
  wire          out_valid;
  logic         scan_en;
  logic [25:0]  scan_in;
  wire  [25:0]  scan_out;

  harrier_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .out_data  (out_data),
    .out_valid (out_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [STIM_BITS-1:0] stim [MAX_CYCLES];

  string stim_file;
  string conditions;
  real   period_ns;
  int    lines;
  int    start;
  int    cycle;
  int    errors;
  int    notes;
  bit    x_inputs;
  bit    sram_unknown;
  bit    checking;

  // Reporting
  // The first cycle of each signal's unknown stretch is printed, and the
  // stretch is then followed quietly until the signal is known again. The
  // message is only formatted when it is printed.
  task automatic report(bit severe, string text);
    if (severe) begin
      errors++;
      if (errors <= MESSAGE_LIMIT)
        $display("X cycle %0d (%0d after reset): %s", cycle, cycle - start, text);
    end else begin
      notes++;
      if (notes <= MESSAGE_LIMIT)
        $display("NOTE cycle %0d (%0d after reset): %s", cycle, cycle - start, text);
    end
  endtask

  // Known means that the reduction XOR is not X. Icarus 13 gives $isunknown
  // of a concatenation as 1 whatever the bits, so it is not used here.
`define XCHECK(value, reported, severe, text) \
  if ((^(value)) !== 1'bx) \
    reported = 1'b0; \
  else if (!reported) begin \
    reported = 1'b1; \
    report(severe, $sformatf text); \
  end

  // Top outputs
  bit out_valid_reported;
  bit out_status_reported;
  bit out_candidates_reported;

  always @(negedge clk)
    if (checking) begin
      `XCHECK(out_valid, out_valid_reported, 1'b1, ("out_valid is unknown"))
      `XCHECK(out_data[127:72], out_status_reported, 1'b1,
              ("out_data[127:72] (crossing number and status) is %h", out_data[127:72]))
      `XCHECK({out_data[54], out_data[36], out_data[18], out_data[0]}, out_candidates_reported, 1'b1,
              ("out_data candidate valid bits 54, 36, 18, 0 are %b%b%b%b",
               out_data[54], out_data[36], out_data[18], out_data[0]))
    end

  // Tile outputs and control registers
  // With unknown SRAM contents a busy zone computes on unknown weights, so the
  // tile's candidate bits are only noted then. The top must still suppress them.
`ifndef FLAT_TOP
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    bit candidate_reported;

    always @(negedge clk)
      if (checking) begin
        `XCHECK({dut.g_sector[sector].u_tile.cand_data[14], dut.g_sector[sector].u_tile.cand_data[0]},
                candidate_reported, !sram_unknown,
                ("sector %0d tile cand_data valid bits 14, 0 are %b%b", sector,
                 dut.g_sector[sector].u_tile.cand_data[14], dut.g_sector[sector].u_tile.cand_data[0]))
      end

`ifndef TILE_NETLIST
    bit hit_reported;
    bit weight_reported;
    bit schedule_reported;
    bit enable_reported;

    always @(negedge clk)
      if (checking) begin
        `XCHECK({dut.g_sector[sector].u_tile.reset_n,
                 dut.g_sector[sector].u_tile.hit_cancel_q,
                 dut.g_sector[sector].u_tile.beat_load,
                 dut.g_sector[sector].u_tile.busy_load,
                 dut.g_sector[sector].u_tile.zone_busy}, hit_reported, 1'b1,
                ("sector %0d tile hit controls {reset_n, hit_cancel_q, beat_load, busy_load, zone_busy} are %b %b %b %b %b",
                 sector, dut.g_sector[sector].u_tile.reset_n, dut.g_sector[sector].u_tile.hit_cancel_q,
                 dut.g_sector[sector].u_tile.beat_load, dut.g_sector[sector].u_tile.busy_load,
                 dut.g_sector[sector].u_tile.zone_busy))
        `XCHECK({dut.g_sector[sector].u_tile.row,
                 dut.g_sector[sector].u_tile.layer_enable,
                 dut.g_sector[sector].u_tile.layer3_busy}, weight_reported, 1'b1,
                ("sector %0d tile weight controls {row, layer_enable, layer3_busy} are %b %b %b", sector,
                 dut.g_sector[sector].u_tile.row, dut.g_sector[sector].u_tile.layer_enable,
                 dut.g_sector[sector].u_tile.layer3_busy))
        `XCHECK({dut.g_sector[sector].u_tile.u_control.slot_step,
                 dut.g_sector[sector].u_tile.u_control.round_count}, schedule_reported, 1'b1,
                ("sector %0d tile schedule {slot_step, round_count} is %b %b", sector,
                 dut.g_sector[sector].u_tile.u_control.slot_step, dut.g_sector[sector].u_tile.u_control.round_count))
        `XCHECK({dut.g_sector[sector].u_tile.zone_load,
                 dut.g_sector[sector].u_tile.layer1_load,
                 dut.g_sector[sector].u_tile.layer2_load,
                 dut.g_sector[sector].u_tile.layer1_compute,
                 dut.g_sector[sector].u_tile.layer2_compute,
                 dut.g_sector[sector].u_tile.layer3_compute,
                 dut.g_sector[sector].u_tile.layer1_threshold,
                 dut.g_sector[sector].u_tile.layer2_threshold,
                 dut.g_sector[sector].u_tile.layer1_shift,
                 dut.g_sector[sector].u_tile.layer2_shift,
                 dut.g_sector[sector].u_tile.row_enable,
                 dut.g_sector[sector].u_tile.classify_enable,
                 dut.g_sector[sector].u_tile.candidate_load}, enable_reported, 1'b1,
                ("sector %0d tile gate enables are unknown", sector))
      end
`endif
  end
`endif

  // SRAM contents
  // Reset keeps the SRAMs as they are, so unknown contents are not a reset
  // fault. They are filled with a fixed pattern unless +sram_unknown is given.
  function automatic logic [255:0] pattern(int index);
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = 32'(index * 8 + part) * 32'h9E3779B1;
    return word;
  endfunction

  task automatic fill_memories();
`ifdef FLAT_TOP
    for (int word = 0; word < 64; word++) begin
      dut.\u_wram_a.u_ram .mem[word] = pattern(word);
      dut.\u_wram_b.u_ram .mem[word] = pattern(word + 64);
      dut.\u_wram_c.u_ram .mem[word] = pattern(word + 128);
    end
`else
    for (int word = 0; word < 64; word++) begin
      dut.u_wram_a.u_ram.mem[word] = pattern(word);
      dut.u_wram_b.u_ram.mem[word] = pattern(word + 64);
      dut.u_wram_c.u_ram.mem[word] = pattern(word + 128);
    end
`endif
  endtask

  task automatic apply(int line);
    {rst_n, in_first, in_valid, in_data} = stim[line][792:0];
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("lines=%d", lines))
      $fatal(1, "needs +stim=FILE and +lines=N");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    x_inputs = $test$plusargs("x_inputs");
    sram_unknown = $test$plusargs("sram_unknown");
    if (lines < 1 || lines > MAX_CYCLES - 1)
      $fatal(1, "+lines=%0d is outside 1 to %0d", lines, MAX_CYCLES - 1);

    stim[lines - 1][STIM_BITS-1] = 1'b1;
    $readmemh(stim_file, stim, 0, lines - 1);
    if (stim[lines - 1][STIM_BITS-1] !== 1'b0)
      $fatal(1, "%s holds fewer than %0d lines", stim_file, lines);

    // The stimulus's own reset is replaced by the minimum one.
    start = 0;
    while (start < lines && stim[start][792] !== 1'b1)
      start++;
    if (start >= lines - 1)
      $fatal(1, "%s has no line with rst_n high", stim_file);

    if (!sram_unknown)
      fill_memories();
    errors = 0;
    notes = 0;
    checking = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Reset, with the data inputs unknown if +x_inputs is given
    rst_n = 1'b0;
    {in_first, in_valid, in_data} = x_inputs ? 'x : '0;
    cycle = start - RESET_CYCLES;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end

    // Pin cycle 0 is the first with rst_n high, and the check starts there.
    conditions = "";
    if (x_inputs)
      conditions = {conditions, ", unknown inputs in reset"};
    if (sram_unknown)
      conditions = {conditions, ", unknown SRAM contents"};
    $display("reset of %0d cycles from an unknown state, %0d stimulus lines from line %0d%s",
             RESET_CYCLES, lines - start, start, conditions);
    for (cycle = start; cycle < lines; cycle++) begin
      #(period_ns / 10.0);
      apply(cycle);
      checking = 1'b1;
      @(posedge clk);
    end

    if (errors == 0)
      $display("XCHECK PASS, %0d cycles checked after reset, %0d notes", lines - start, notes);
    else
      $display("XCHECK FAIL, %0d unknown stretches after reset, %0d notes", errors, notes);
    $finish;
  end

endmodule
