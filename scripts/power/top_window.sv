// Activity dump of the top's gate-level run over the measured window
`timescale 1ns/1ps

module power_window;

  string vcd;
  real   period_ns;
  int    first;
  int    last;

  // The same quarter-period offsets as the tile replay, so that the span holds
  // the window's cycles exactly. The testbench keeps running after the window,
  // and the run script cuts the file at the closing time.
  initial begin
    if ($value$plusargs("vcd=%s", vcd)) begin
      if (!$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last) || first < 1 || last <= first)
        $fatal(1, "needs +first= and +last= with 0 < first < last");
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.9434;

      repeat (first) @(posedge harrier_tb.clk);
      #(period_ns * 0.75);
      $dumpfile(vcd);
      $dumpvars(0, harrier_tb.dut);
      $display("WINDOW open %0d ps", $rtoi($realtime * 1000.0 + 0.5));

      repeat (last - first + 1) @(posedge harrier_tb.clk);
      #(period_ns * 0.75);
      $dumpflush;
      $display("WINDOW close %0d ps", $rtoi($realtime * 1000.0 + 0.5));
      $dumpoff;
    end
  end

endmodule
