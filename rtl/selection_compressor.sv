// ============================================================================
// selection_compressor.sv : carry-save reduction of rows to two
// ============================================================================

module selection_compressor #(
  parameter int WIDTH = 32,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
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

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  // full adders on groups of three rows
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS  = rows_after(level);
    localparam int GROUPS  = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first  = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third  = tree[level][3*group+2];

      assign tree[level+1][2*group]   = first ^ second ^ third;
      assign tree[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end

    for (genvar row = OUTPUTS; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
