// ============================================================================
// selection_energy.sv : scaled energy term of one daughter hypothesis
// ============================================================================

module selection_energy (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        operand_enable,
  input  logic [36:0] weight,
  input  logic [36:0] norm,
  input  logic        proton,
  output logic [37:0] energy_sum
);

  logic        tree_enable;
  logic        add_enable;
  logic        operand_clk;
  logic        tree_clk;
  logic        add_clk;
  logic [36:0] weight_q;
  logic [36:0] norm_q;
  logic        proton_q;
  logic [51:0] weight_wide;
  logic [6:0][51:0] rows;
  logic [51:0] tree_sum;
  logic [51:0] tree_carry;
  logic [51:0] sum_q;
  logic [51:0] carry_q;
  logic [51:0] total;

  // stage enables
  always_ff @(posedge clk) begin
    if (reset) begin
      tree_enable <= 1'b0;
      add_enable  <= 1'b0;
    end
    else begin
      tree_enable <= operand_enable;
      add_enable  <= tree_enable;
    end
  end

  // operand stage
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    weight_q <= weight;
    norm_q   <= norm;
    proton_q <= proton;
  end

  // The sum is (norm * 2^14 + weight * mass) >> 14, which equals
  // norm + ((weight * mass) >> 14). The masses are fixed, so the product is a
  // sum of shifted weights: 319 = 256 + 64 - 1 and
  // 14423 = 16384 - 2048 + 64 + 16 + 8 - 1. The two +1 of the negated terms
  // sit in the free low bits of the weight * 64 row.
  assign weight_wide = 52'(weight_q);

  assign rows[0] = 52'(norm_q) << 14;
  assign rows[1] = (weight_wide << 6) | (proton_q ? 52'd2 : 52'd1);
  assign rows[2] = ~weight_wide;
  assign rows[3] = proton_q ? weight_wide << 14 : weight_wide << 8;
  assign rows[4] = proton_q ? ~(weight_wide << 11) : '0;
  assign rows[5] = proton_q ? weight_wide << 4 : '0;
  assign rows[6] = proton_q ? weight_wide << 3 : '0;

  // tree stage
  selection_compressor #(
    .WIDTH (52),
    .ROWS  (7)
  ) u_compressor (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  // add stage
  assign total = sum_q + carry_q;

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (test_enable),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    energy_sum <= total[51:14];
  end

endmodule
