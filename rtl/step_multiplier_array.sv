// ============================================================================
// step_multiplier_array.sv : operand select and one 21x21 product term
// ============================================================================

module step_multiplier_array
  import step_float_pkg::*;
#(
  parameter int              SOURCES  = 1,
  parameter logic [7:0]      ACTIVE   = '0,
  parameter logic [71:0]     SOURCE_A = '0,
  parameter logic [71:0]     SOURCE_B = '0,
  parameter logic [7:0]      HALF_A   = '0,
  parameter logic [7:0]      HALF_B   = '0,
  parameter logic [7:0]      NEGATE   = '0,
  parameter int              PHASE    = 0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic [SOURCES-1:0][23:0] sources,
  output logic [44:0]              term,
  output logic                     term_sign
);

  // Booth rows of the form -sum(2^(22+2j)), folded into one constant
  localparam logic [41:0] BOOTH_OFFSET = 42'h2aaaac00000;

  logic [7:0]  residue_q;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic        negate;
  logic [2:0]  exponent_sum;
  logic        select_enable;
  logic        tree_enable;
  logic        term_enable;
  logic        select_clk;
  logic        tree_clk;
  logic        term_clk;

  logic [20:0] select_mantissa_q;
  logic [10:0] select_one_q;
  logic [10:0] select_two_q;
  logic [10:0] select_negative_q;
  logic        select_sign_q;
  logic [6:0]  select_shift_q;

  logic [41:0] rows [12];
  logic [41:0] level_1 [8];
  logic [41:0] level_2 [6];
  logic [41:0] level_3 [4];
  logic [41:0] level_4 [3];
  logic [41:0] level_5 [2];
  logic [41:0] tree_sum_q;
  logic [41:0] tree_carry_q;
  logic        tree_sign_q;
  logic [6:0]  tree_shift_q;

  logic [41:0] mantissa_product;
  logic [44:0] term_q;
  logic        term_sign_q;

  function automatic logic [83:0] carry_save(
    input logic [41:0] x,
    input logic [41:0] y,
    input logic [41:0] z
  );
    carry_save = {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // residue of the select stage, one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_q <= 8'b1 << PHASE;
    end else begin
      residue_q <= {residue_q[6:0], residue_q[7]};
    end
  end

  assign select_enable = |(residue_q & ACTIVE);
  assign tree_enable   = |(residue_q & {ACTIVE[6:0], ACTIVE[7]});
  assign term_enable   = |(residue_q & {ACTIVE[5:0], ACTIVE[7:6]});

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  // ==========================================================================
  // Select stage
  // ==========================================================================

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    negate    = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (ACTIVE[r] && residue_q[r]) begin
        operand_a = operand_a | (HALF_A[r] ? half(sources[SOURCE_A[9*r +: 9]]) : sources[SOURCE_A[9*r +: 9]]);
        operand_b = operand_b | (HALF_B[r] ? half(sources[SOURCE_B[9*r +: 9]]) : sources[SOURCE_B[9*r +: 9]]);
        negate    = negate | NEGATE[r];
      end
    end
  end

  assign exponent_sum = {1'b0, operand_a[22:21]} + {1'b0, operand_b[22:21]};

  always_ff @(posedge select_clk) begin
    select_mantissa_q <= operand_a[20:0];
    {select_negative_q, select_two_q, select_one_q} <= booth_encode(operand_b[20:0]);
    select_sign_q     <= operand_a[23] ^ operand_b[23] ^ negate;
    select_shift_q    <= 7'b1 << exponent_sum;
  end

  // ==========================================================================
  // Tree stage
  // ==========================================================================

  // partial products, the inverted sign bits above each row and the
  // two's-complement increments with the offset in the last row
  always_comb begin
    logic [21:0] multiple;
    logic        one;
    logic        two;
    logic        negative;
    rows[11] = BOOTH_OFFSET;
    for (int j = 0; j < 11; j++) begin
      one      = select_one_q[j];
      two      = select_two_q[j];
      negative = select_negative_q[j];
      multiple = ({22{one}} & {1'b0, select_mantissa_q}) | ({22{two}} & {select_mantissa_q, 1'b0});
      multiple = multiple ^ {22{negative}};
      rows[j]  = {19'd0, ~negative, multiple} << (2 * j);
      rows[11] = rows[11] | ({41'd0, negative} << (2 * j));
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level_1[2*g], level_1[2*g+1]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level_2[2*g], level_2[2*g+1]} = carry_save(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    for (int g = 0; g < 2; g++) begin
      {level_3[2*g], level_3[2*g+1]} = carry_save(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    {level_4[0], level_4[1]} = carry_save(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    {level_5[0], level_5[1]} = carry_save(level_4[0], level_4[1], level_4[2]);
  end

  always_ff @(posedge tree_clk) begin
    tree_sum_q   <= level_5[0];
    tree_carry_q <= level_5[1];
    tree_sign_q  <= select_sign_q;
    tree_shift_q <= select_shift_q;
  end

  // ==========================================================================
  // Term stage
  // ==========================================================================

  assign mantissa_product = tree_sum_q + tree_carry_q;

  always_ff @(posedge term_clk) begin
    term_q      <= product_magnitude(mantissa_product, tree_shift_q);
    term_sign_q <= tree_sign_q;
  end

  assign term      = term_q;
  assign term_sign = term_sign_q;

endmodule
