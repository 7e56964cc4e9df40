// ============================================================================
// step_adder.sv : operand select and one ADD or SUB
// ============================================================================

module step_adder
  import step_float_pkg::*;
#(
  parameter int              SOURCES  = 1,
  parameter logic [7:0]      ACTIVE   = '0,
  parameter logic [71:0]     SOURCE_A = '0,
  parameter logic [71:0]     SOURCE_B = '0,
  parameter logic [7:0]      HALF_B   = '0,
  parameter logic [7:0]      NEGATE_B = '0,
  parameter logic [7:0]      KEEP     = '0,
  parameter int              PHASE    = 0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic [SOURCES-1:0][23:0] sources,
  output logic [7:0][23:0]         result
);

  logic [7:0]  residue_q;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic        negate_b;
  logic        select_enable;
  logic        select_clk;
  logic        select_sign_a_q;
  logic [44:0] select_magnitude_a_q;
  logic        select_sign_b_q;
  logic [44:0] select_magnitude_b_q;
  logic [23:0] sum;

  // residue of the cycle, one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_q <= 8'b1 << PHASE;
    end else begin
      residue_q <= {residue_q[6:0], residue_q[7]};
    end
  end

  // ==========================================================================
  // Select stage
  // ==========================================================================

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    negate_b  = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (ACTIVE[r] && residue_q[r]) begin
        operand_a = operand_a | sources[SOURCE_A[9*r +: 9]];
        operand_b = operand_b | (HALF_B[r] ? half(sources[SOURCE_B[9*r +: 9]]) : sources[SOURCE_B[9*r +: 9]]);
        negate_b  = negate_b | NEGATE_B[r];
      end
    end
  end

  assign select_enable = |(residue_q & ACTIVE);

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_sign_a_q      <= operand_a[23];
    select_magnitude_a_q <= grid_magnitude(operand_a);
    select_sign_b_q      <= operand_b[23] ^ negate_b;
    select_magnitude_b_q <= grid_magnitude(operand_b);
  end

  // ==========================================================================
  // Sum stage
  // ==========================================================================

  assign sum = sum_normalize(select_sign_a_q, select_magnitude_a_q,
                             select_sign_b_q, select_magnitude_b_q, 1'b1);

  // results kept by the residue their operation started in
  for (genvar r = 0; r < 8; r++) begin : g_result
    localparam int DONE = (r + 1) % 8;

    if (KEEP[r]) begin : g_keep
      logic        sum_clk;
      logic [23:0] sum_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (residue_q[DONE]),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        sum_q <= sum;
      end

      assign result[r] = sum_q;
    end else begin : g_none
      assign result[r] = '0;
    end
  end

endmodule
