// Population count as a Wallace tree of full and half adders. Each level
// takes every column's bits in threes into full adders, a remainder of two
// into a half adder, and stops once no column holds more than two bits, where
// a short carry-propagate add gives the count. The count is registered, and
// STAGES-1 more registers are spread evenly over the levels.
module popcount #(
  parameter int WIDTH  = 128,
  parameter int STAGES = 1
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [WIDTH-1:0]           bits,
  output logic [$clog2(WIDTH+1)-1:0] count
);

  localparam int COLUMNS = $clog2(WIDTH + 1);

  // Column heights after a number of levels, one byte per column
  function automatic logic [8*COLUMNS-1:0] heights(input int level);
    logic [8*COLUMNS-1:0] now;
    logic [8*COLUMNS-1:0] after;
    int here;
    int carries;
    now = '0;
    now[7:0] = 8'(WIDTH);
    for (int step = 0; step < level; step++) begin
      after = '0;
      carries = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        here = int'(now[8*column +: 8]);
        after[8*column +: 8] = 8'(here / 3 + (here % 3 == 0 ? 0 : 1) + carries);
        carries = here / 3 + (here % 3 == 2 ? 1 : 0);
      end
      now = after;
    end
    return now;
  endfunction

  function automatic int height(input int level, input int column);
    logic [8*COLUMNS-1:0] every;
    every = heights(level);
    return int'(every[8*column +: 8]);
  endfunction

  // Position of a column's first bit in a level's flat vector
  function automatic int offset(input int level, input int column);
    int sum;
    sum = 0;
    for (int lower = 0; lower < column; lower++) begin
      sum += height(level, lower);
    end
    return sum;
  endfunction

  function automatic int levels();
    int level;
    int tallest;
    level = 0;
    tallest = WIDTH;
    while (tallest > 2) begin
      level++;
      tallest = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (height(level, column) > tallest) begin
          tallest = height(level, column);
        end
      end
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  // A level ends in a register when it is one of the STAGES-1 even cuts
  function automatic bit registered(input int level);
    bit found;
    found = 0;
    for (int cut = 1; cut < STAGES; cut++) begin
      if ((LEVELS * cut + STAGES - 1) / STAGES == level) begin
        found = 1;
      end
    end
    return found;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int TOTAL = offset(level, COLUMNS);

    wire  [TOTAL-1:0] reduced;
    logic [TOTAL-1:0] node;

    if (level == 0) begin : g_input
      assign reduced = bits;
    end else begin : g_compress
      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int HEIGHT = height(level - 1, column);
        localparam int FULL = HEIGHT / 3;
        localparam int HALF = (HEIGHT % 3 == 2) ? 1 : 0;
        localparam int PASS = (HEIGHT % 3 == 1) ? 1 : 0;
        localparam int SOURCE = offset(level - 1, column);
        localparam int TARGET = offset(level, column);

        // carries land after the next column's sums and passed bit
        localparam int NEXT_HEIGHT = (column + 1 < COLUMNS) ? height(level - 1, column + 1) : 0;
        localparam int NEXT_OWN = NEXT_HEIGHT / 3 + ((NEXT_HEIGHT % 3 == 0) ? 0 : 1);
        localparam int CARRY = offset(level, column + 1) + NEXT_OWN;

        for (genvar adder = 0; adder < FULL; adder++) begin : g_full
          logic first;
          logic second;
          logic third;

          assign first = g_level[level-1].node[SOURCE + 3*adder];
          assign second = g_level[level-1].node[SOURCE + 3*adder + 1];
          assign third = g_level[level-1].node[SOURCE + 3*adder + 2];
          assign reduced[TARGET + adder] = first ^ second ^ third;
          if (column + 1 < COLUMNS) begin : g_carry
            assign reduced[CARRY + adder] = (first & second) | (first & third) | (second & third);
          end
        end

        if (HALF == 1) begin : g_half
          logic first;
          logic second;

          assign first = g_level[level-1].node[SOURCE + 3*FULL];
          assign second = g_level[level-1].node[SOURCE + 3*FULL + 1];
          assign reduced[TARGET + FULL] = first ^ second;
          if (column + 1 < COLUMNS) begin : g_carry
            assign reduced[CARRY + FULL] = first & second;
          end
        end

        if (PASS == 1) begin : g_pass
          assign reduced[TARGET + FULL] = g_level[level-1].node[SOURCE + 3*FULL];
        end
      end
    end

    if (level > 0 && registered(level)) begin : g_register
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          node <= '0;
        end else begin
          node <= reduced;
        end
      end
    end else begin : g_wire
      assign node = reduced;
    end
  end

  // Final carry-propagate add of the two remaining rows
  logic [COLUMNS-1:0] upper_row;
  logic [COLUMNS-1:0] lower_row;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rows
    localparam int HEIGHT = height(LEVELS, column);
    localparam int FIRST = offset(LEVELS, column);

    if (HEIGHT > 0) begin : g_lower
      assign lower_row[column] = g_level[LEVELS].node[FIRST];
    end else begin : g_lower_empty
      assign lower_row[column] = 1'b0;
    end

    if (HEIGHT > 1) begin : g_upper
      assign upper_row[column] = g_level[LEVELS].node[FIRST + 1];
    end else begin : g_upper_empty
      assign upper_row[column] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= lower_row + upper_row;
    end
  end

endmodule
