// ============================================================================
// selection_mac.sv : shared multiply-accumulate unit, three pipeline stages
// ============================================================================

module selection_mac #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int MULTIPLIER_WIDTH   = 17,
  parameter int PRODUCT_WIDTH      = 35,
  parameter int SHIFT_SHORT        = 0,
  parameter int SHIFT_LONG         = 0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,
  input  logic                                 operand_enable,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic                                 accumulate,
  input  logic                                 accumulate_long,
  input  logic        [PRODUCT_WIDTH-1:0]      addend,
  input  logic                                 addend_carry,
  output logic                                 multiplier_negative,
  output logic        [PRODUCT_WIDTH-1:0]      result
);

  logic                                 tree_enable;
  logic                                 add_enable;
  logic                                 operand_clk;
  logic                                 tree_clk;
  logic                                 add_clk;
  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand_q;
  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier_q;
  logic                                 accumulate_q;
  logic                                 accumulate_long_q;
  logic        [PRODUCT_WIDTH-1:0]      tree_sum;
  logic        [PRODUCT_WIDTH-1:0]      tree_carry;
  logic        [PRODUCT_WIDTH-1:0]      sum_q;
  logic        [PRODUCT_WIDTH-1:0]      carry_q;
  logic                                 accumulate_d;
  logic                                 accumulate_long_d;
  logic        [PRODUCT_WIDTH-1:0]      feedback;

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
    multiplicand_q    <= multiplicand;
    multiplier_q      <= multiplier;
    accumulate_q      <= accumulate;
    accumulate_long_q <= accumulate_long;
  end

  assign multiplier_negative = multiplier_q[MULTIPLIER_WIDTH-1];

  // tree stage, taking the addend one cycle after its operands
  selection_multiplier #(
    .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
    .MULTIPLIER_WIDTH   (MULTIPLIER_WIDTH),
    .PRODUCT_WIDTH      (PRODUCT_WIDTH)
  ) u_tree (
    .multiplicand (multiplicand_q),
    .multiplier   (multiplier_q),
    .addend       (addend),
    .addend_carry (addend_carry),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    sum_q             <= tree_sum;
    carry_q           <= tree_carry;
    accumulate_d      <= accumulate_q;
    accumulate_long_d <= accumulate_long_q;
  end

  // add stage, accumulating onto the previous result
  always_comb begin
    if (!accumulate_d) begin
      feedback = '0;
    end
    else if (accumulate_long_d) begin
      feedback = result << SHIFT_LONG;
    end
    else begin
      feedback = result << SHIFT_SHORT;
    end
  end

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (test_enable),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    result <= sum_q + carry_q + feedback;
  end

endmodule
