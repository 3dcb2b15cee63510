// Carry-save reduction tree

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Compress three rows into two at every level, modulo 2^WIDTH
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT*WIDTH-1:0] vector;

    if (level == 0) begin : g_input
      assign vector = rows;
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].vector[(3*group)*WIDTH +: WIDTH];
        assign second = g_level[level-1].vector[(3*group+1)*WIDTH +: WIDTH];
        assign third = g_level[level-1].vector[(3*group+2)*WIDTH +: WIDTH];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign vector[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
        assign vector[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign vector[(row-GROUPS)*WIDTH +: WIDTH] = g_level[level-1].vector[row*WIDTH +: WIDTH];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = g_level[LEVELS].vector;
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].vector[0 +: WIDTH];
    assign carry = g_level[LEVELS].vector[WIDTH +: WIDTH];
  end

endmodule
