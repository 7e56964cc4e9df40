// ============================================================================
// step_fused_unit.sv : two multiplier arrays with a shared sum stage
// ============================================================================

module step_fused_unit
  import step_float_pkg::*;
#(
  parameter int              SOURCES       = 1,
  parameter logic [7:0]      ACTIVE_LOW    = '0,
  parameter logic [71:0]     SOURCE_A_LOW  = '0,
  parameter logic [71:0]     SOURCE_B_LOW  = '0,
  parameter logic [7:0]      HALF_A_LOW    = '0,
  parameter logic [7:0]      HALF_B_LOW    = '0,
  parameter logic [7:0]      NEGATE_LOW    = '0,
  parameter logic [7:0]      ACTIVE_HIGH   = '0,
  parameter logic [71:0]     SOURCE_A_HIGH = '0,
  parameter logic [71:0]     SOURCE_B_HIGH = '0,
  parameter logic [7:0]      HALF_A_HIGH   = '0,
  parameter logic [7:0]      HALF_B_HIGH   = '0,
  parameter logic [7:0]      NEGATE_HIGH   = '0,
  parameter logic [7:0]      FUSED         = '0,
  parameter logic [7:0]      KEEP_LOW      = '0,
  parameter logic [7:0]      KEEP_HIGH     = '0,
  parameter int              PHASE         = 0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic [SOURCES-1:0][23:0] sources,
  output logic [7:0][23:0]         result_low,
  output logic [7:0][23:0]         result_high
);

  logic [44:0] term_low;
  logic        sign_low;
  logic [44:0] term_high;
  logic        sign_high;
  logic [7:0]  residue_q;
  logic        fused_q;
  logic [23:0] sum_low;
  logic [23:0] sum_high;

  step_multiplier_array #(
    .SOURCES  (SOURCES),
    .ACTIVE   (ACTIVE_LOW),
    .SOURCE_A (SOURCE_A_LOW),
    .SOURCE_B (SOURCE_B_LOW),
    .HALF_A   (HALF_A_LOW),
    .HALF_B   (HALF_B_LOW),
    .NEGATE   (NEGATE_LOW),
    .PHASE    (PHASE)
  ) u_array_low (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .sources       (sources),
    .term          (term_low),
    .term_sign     (sign_low)
  );

  step_multiplier_array #(
    .SOURCES  (SOURCES),
    .ACTIVE   (ACTIVE_HIGH),
    .SOURCE_A (SOURCE_A_HIGH),
    .SOURCE_B (SOURCE_B_HIGH),
    .HALF_A   (HALF_A_HIGH),
    .HALF_B   (HALF_B_HIGH),
    .NEGATE   (NEGATE_HIGH),
    .PHASE    (PHASE)
  ) u_array_high (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .sources       (sources),
    .term          (term_high),
    .term_sign     (sign_high)
  );

  // residue of the cycle, one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_q <= 8'b1 << PHASE;
    end else begin
      residue_q <= {residue_q[6:0], residue_q[7]};
    end
  end

  // pairing of the next sum stage
  always_ff @(posedge clk) begin
    fused_q <= |(residue_q & {FUSED[5:0], FUSED[7:6]});
  end

  // Sum stage. Both terms always enter the adders, and the pairing only
  // selects among their results, so the buffering of fused_q, which reaches
  // every result bit, runs beside the carry chains.
  assign sum_low  = sum_normalize(sign_low, term_low, sign_high, term_high, fused_q);
  assign sum_high = normalize_term(sign_high, term_high);

  // results kept by the residue their operation started in
  for (genvar r = 0; r < 8; r++) begin : g_result
    localparam int DONE = (r + 3) % 8;

    if (KEEP_LOW[r]) begin : g_low
      logic        low_clk;
      logic [23:0] sum_low_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (residue_q[DONE]),
        .test_enable (test_enable),
        .gated_clk   (low_clk)
      );

      always_ff @(posedge low_clk) begin
        sum_low_q <= sum_low;
      end

      assign result_low[r] = sum_low_q;
    end else begin : g_no_low
      assign result_low[r] = '0;
    end

    if (KEEP_HIGH[r]) begin : g_high
      logic        high_clk;
      logic [23:0] sum_high_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (residue_q[DONE]),
        .test_enable (test_enable),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge high_clk) begin
        sum_high_q <= sum_high;
      end

      assign result_high[r] = sum_high_q;
    end else begin : g_no_high
      assign result_high[r] = '0;
    end
  end

endmodule
