// Stand-in for a tile in the top's gate-level run. It replays the candidates
// that the same tile gave in the RTL run, cycle by cycle, so that the top's
// own cells see the traffic of the real tiles without simulating them.
`timescale 1ns/1ps

module harrier_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [63:0]  hit_data,
  input  logic         hit_valid,
  input  logic         hit_first,
  input  logic         hit_cancel,
  input  logic [725:0] wt_data,
  input  logic [3:0]   wt_row,
  input  logic         wt_valid,
  input  logic [2:0]   wt_en,
  output logic [27:0]  cand_data
);

  localparam int MAX_CYCLES = 65536;

  logic [31:0] candidates [MAX_CYCLES];
  string       folder;
  string       path;
  int          sector;
  int          cycle;

  assign scan_out = 2'b00;

  // The sector number is read from the instance name, g_sector[N].u_tile.
  function automatic int sector_of(string name);
    string rest;
    for (int index = 0; index + 9 < name.len(); index++)
      if (name.substr(index, index + 8) == "g_sector[") begin
        rest = name.substr(index + 9, name.len() - 1);
        return rest.atoi();
      end
    return -1;
  endfunction

  initial begin
    sector = sector_of($sformatf("%m"));
    if (sector < 0 || !$value$plusargs("candidates=%s", folder))
      $fatal(1, "%m: no sector number in the name or no +candidates= folder");
    path = $sformatf("%s/sector%0d.cand", folder, sector);
    $readmemh(path, candidates);
    cand_data = 'x;
    cycle = 0;
  end

  // A value recorded in cycle c leaves the tile register at the edge that
  // starts cycle c.
  always @(posedge clk) begin
    cand_data <= #0.05 candidates[cycle][27:0];
    cycle <= cycle + 1;
  end

endmodule
