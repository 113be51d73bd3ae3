// Gate-level tile driven at its ports by one sector's record of the RTL run
`timescale 1ns/1ps

module tile_replay;

  localparam int MAX_CYCLES = 65536;
  localparam int MESSAGE_LIMIT = 10;

  logic         clk;
  logic         rst_n;
  logic [63:0]  hit_data;
  logic         hit_valid;
  logic         hit_first;
  logic         hit_cancel;
  logic [725:0] wt_data;
  logic [3:0]   wt_row;
  logic         wt_valid;
  logic [2:0]   wt_en;
  wire  [27:0]  cand_data;
  wire  [1:0]   scan_out;

  harrier_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_first  (hit_first),
    .hit_cancel (hit_cancel),
    .wt_data    (wt_data),
    .wt_row     (wt_row),
    .wt_valid   (wt_valid),
    .wt_en      (wt_en),
    .cand_data  (cand_data)
  );

  // Record line: {cand_data, rst_n, hit_valid, hit_first, hit_cancel, wt_valid,
  // wt_en, wt_row, hit_data, wt_data}. The top bit of the line's 832 marks a
  // line that the file did not fill.
  logic [831:0] record [MAX_CYCLES];

  string ports;
  string vcd;
  real   period_ns;
  int    cycles;
  int    first;
  int    last;
  int    compared;
  int    mismatches;
  bit    reset_seen;

  task automatic apply(int cycle);
    {rst_n, hit_valid, hit_first, hit_cancel, wt_valid, wt_en, wt_row, hit_data, wt_data} = record[cycle][801:0];
  endtask

  // Candidates are compared once the tile's rst_n has been low and is high
  // again, wherever the RTL's are known.
  task automatic compare(int cycle);
    logic [27:0] expected;

    expected = record[cycle][829:802];
    if (!reset_seen || record[cycle][801] !== 1'b1 || (^expected) === 1'bx)
      return;
    compared++;
    if (cand_data !== expected) begin
      mismatches++;
      if (mismatches <= MESSAGE_LIMIT)
        $display("MISMATCH cycle %0d: cand_data %h, RTL %h", cycle, cand_data, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("ports=%s", ports) || !$value$plusargs("vcd=%s", vcd) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("first=%d", first) ||
        !$value$plusargs("last=%d", last))
      $fatal(1, "needs +ports= +vcd= +cycles= +first= +last=");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    if (cycles < 2 || cycles > MAX_CYCLES - 1 || first < 1 || last <= first || last >= cycles)
      $fatal(1, "window %0d to %0d does not lie inside the %0d recorded cycles", first, last, cycles);

    record[cycles - 1][831] = 1'b1;
    record[cycles][831] = 1'b1;
    $readmemh(ports, record);
    if (record[cycles - 1][831] !== 1'b0 || record[cycles][831] !== 1'b1)
      $fatal(1, "%s does not hold exactly %0d lines", ports, cycles);

    // Same clock and input timing as the top-level testbench
    clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    apply(0);
    compared = 0;
    mismatches = 0;
    reset_seen = 1'b0;
    for (int cycle = 0; cycle <= last; cycle++) begin
      @(posedge clk);
      #(period_ns / 10.0);
      apply(cycle);
      @(negedge clk);
      compare(cycle);
      if (record[cycle][801] === 1'b0)
        reset_seen = 1'b1;

      // The dump runs from a quarter period before the window's first edge
      // to a quarter period before the edge after its last cycle. Nothing
      // switches at either end, and the span holds the window's cycles exactly.
      if (cycle == first - 1) begin
        #(period_ns / 4.0);
        $dumpfile(vcd);
        $dumpvars(0, dut);
        $display("WINDOW open %0d ps", $rtoi($realtime * 1000.0 + 0.5));
      end
    end
    #(period_ns / 4.0);
    $dumpflush;
    $display("WINDOW close %0d ps", $rtoi($realtime * 1000.0 + 0.5));
    $display("COMPARED %0d cycles, %0d mismatches", compared, mismatches);
    $finish;
  end

endmodule
