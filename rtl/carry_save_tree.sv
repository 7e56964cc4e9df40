// ============================================================================
// carry_save_tree.sv : reduction of many addends to sum and carry
// ============================================================================

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after each level of full adders, three become two
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  generate
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int IN_ROWS = rows_after(l);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level_rows[l][3*g];
        assign b = level_rows[l][3*g+1];
        assign c = level_rows[l][3*g+2];

        assign level_rows[l+1][2*g]   = a ^ b ^ c;
        assign level_rows[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // rows that form no group of three pass to the next level
      for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
        assign level_rows[l+1][r - GROUPS] = level_rows[l][r];
      end

      for (genvar r = IN_ROWS - GROUPS; r < ROWS; r++) begin : g_unused
        assign level_rows[l+1][r] = '0;
      end
    end
  endgenerate

  generate
    if (ROWS == 1) begin : g_single
      assign sum   = level_rows[LEVELS][0];
      assign carry = '0;
    end else begin : g_pair
      assign sum   = level_rows[LEVELS][0];
      assign carry = level_rows[LEVELS][1];
    end
  endgenerate

endmodule
