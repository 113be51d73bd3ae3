// Tile port values of the RTL run, one line per cycle, for the gate-level replays
module power_record;

  localparam int SECTORS = 12;

  string folder;
  bit    active;
  int    files [SECTORS];

  initial begin
    active = $value$plusargs("record=%s", folder);
    if (active)
      foreach (files[sector]) begin
        files[sector] = $fopen($sformatf("%s/sector%0d.ports", folder, sector), "w");
        if (files[sector] == 0)
          $fatal(1, "cannot write the port record of sector %0d in %s", sector, folder);
      end
  end

  // Values are taken at the falling edge, where every spine register that
  // drives a tile input has settled for the cycle.
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    always @(negedge harrier_tb.clk)
      if (active)
        $fwrite(files[sector], "%h\n", {
          harrier_tb.dut.g_sector[sector].u_tile.cand_data,
          harrier_tb.dut.g_sector[sector].u_tile.rst_n,
          harrier_tb.dut.g_sector[sector].u_tile.hit_valid,
          harrier_tb.dut.g_sector[sector].u_tile.hit_first,
          harrier_tb.dut.g_sector[sector].u_tile.hit_cancel,
          harrier_tb.dut.g_sector[sector].u_tile.wt_valid,
          harrier_tb.dut.g_sector[sector].u_tile.wt_en,
          harrier_tb.dut.g_sector[sector].u_tile.wt_row,
          harrier_tb.dut.g_sector[sector].u_tile.hit_data,
          harrier_tb.dut.g_sector[sector].u_tile.wt_data
        });
  end

endmodule
