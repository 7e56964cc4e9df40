// ============================================================================
// pair_constants.sv : curvatures and tan lambda terms of a staged pair
// ============================================================================

module pair_constants
  import step_float_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [23:0] curvature_scale,

  input  logic        start,
  input  logic [15:0] q_over_pt_pos,
  input  logic [15:0] q_over_pt_neg,
  input  logic [15:0] tan_lambda_pos,
  input  logic [15:0] tan_lambda_neg,

  output logic        ready,
  output logic        done,
  output logic [23:0] kappa1,
  output logic [23:0] kappa2,
  output logic [23:0] a,
  output logic [23:0] c,
  output logic [23:0] x
);

  // products in issue order, each selected in its own cycle; a result is
  // ready PIPELINE - 1 cycles after its select stage
  localparam int KAPPA1   = 0;
  localparam int KAPPA2   = 1;
  localparam int SQUARE1  = 2;
  localparam int SQUARE2  = 3;
  localparam int CROSS    = 4;
  localparam int PIPELINE = 4;
  localparam int LAST     = CROSS + PIPELINE;

  logic [LAST:0]              progress_q;
  logic [15:0]                input_q_pos_q;
  logic [15:0]                input_q_neg_q;
  logic [15:0]                input_t_pos_q;
  logic [15:0]                input_t_neg_q;
  logic                       input_clk;

  logic [15:0]                operand_x;
  logic [20:0]                operand_y;
  logic                       operand_sign;
  logic                       operand_scaled;

  logic [15:0]                select_x_q;
  logic [20:0]                select_y_q;
  logic                       select_sign_q;
  logic                       select_scaled_q;

  logic [26:0]                partial_low_q;
  logic [25:0]                partial_high_q;
  logic                       partial_sign_q;
  logic                       partial_scaled_q;

  logic [36:0]                product;
  logic [44:0]                magnitude;
  logic [44:0]                term_q;
  logic                       term_sign_q;

  logic [23:0]                result;
  logic [44:0]                square_q;
  logic                       constant_clk;
  logic [23:0]                kappa1_q;
  logic [23:0]                kappa2_q;
  logic [23:0]                a_q;
  logic [23:0]                c_q;
  logic [23:0]                x_q;

  // which product is in which stage, one-hot by issue order
  always_ff @(posedge clk) begin
    if (reset) begin
      progress_q <= '0;
    end else begin
      progress_q <= {progress_q[LAST-1:0], start};
    end
  end

  // a new pair may start once the last one has left the select stage
  assign ready = progress_q[CROSS-1:0] == '0;
  assign done  = progress_q[LAST];

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_q_pos_q <= q_over_pt_pos;
    input_q_neg_q <= q_over_pt_neg;
    input_t_pos_q <= tan_lambda_pos;
    input_t_neg_q <= tan_lambda_neg;
  end

  // ==========================================================================
  // Select stage
  // ==========================================================================

  // A curvature is trunc(q * G(CURVATURE_SCALE) / 2^12), since G(q) is
  // q * 2^12 exactly. A tan lambda product is the exact integer t1 * t2.
  // |v| of a 16-bit value, 2^15 included
  function automatic logic [15:0] magnitude_of(logic [15:0] value);
    return value[15] ? -value : value;
  endfunction

  always_comb begin
    operand_x      = '0;
    operand_y      = '0;
    operand_sign   = 1'b0;
    operand_scaled = 1'b0;
    if (progress_q[KAPPA1]) begin
      operand_x      = magnitude_of(input_q_pos_q);
      operand_y      = curvature_scale[20:0];
      operand_sign   = input_q_pos_q[15] ^ curvature_scale[23];
      operand_scaled = 1'b1;
    end
    if (progress_q[KAPPA2]) begin
      operand_x      = magnitude_of(input_q_neg_q);
      operand_y      = curvature_scale[20:0];
      operand_sign   = input_q_neg_q[15] ^ curvature_scale[23];
      operand_scaled = 1'b1;
    end
    if (progress_q[SQUARE1]) begin
      operand_x = magnitude_of(input_t_pos_q);
      operand_y = 21'(magnitude_of(input_t_pos_q));
    end
    if (progress_q[SQUARE2]) begin
      operand_x = magnitude_of(input_t_neg_q);
      operand_y = 21'(magnitude_of(input_t_neg_q));
    end
    if (progress_q[CROSS]) begin
      operand_x    = magnitude_of(input_t_pos_q);
      operand_y    = 21'(magnitude_of(input_t_neg_q));
      operand_sign = input_t_pos_q[15] ^ input_t_neg_q[15];
    end
  end

  always_ff @(posedge clk) begin
    select_x_q      <= operand_x;
    select_y_q      <= operand_y;
    select_sign_q   <= operand_sign;
    select_scaled_q <= operand_scaled;
  end

  // ==========================================================================
  // Multiply stage, two partial products
  // ==========================================================================

  always_ff @(posedge clk) begin
    partial_low_q    <= select_x_q * select_y_q[10:0];
    partial_high_q   <= select_x_q * select_y_q[20:11];
    partial_sign_q   <= select_sign_q;
    partial_scaled_q <= select_scaled_q;
  end

  // ==========================================================================
  // Term stage
  // ==========================================================================

  assign product = {partial_high_q, 11'd0} + {10'd0, partial_low_q};

  // curvature terms move by 8e - 12 bits and are limited to 2^45 - 1
  always_comb begin
    magnitude = {8'd0, product};
    if (partial_scaled_q) begin
      case (curvature_scale[22:21])
        2'd0:    magnitude = {20'd0, product[36:12]};
        2'd1:    magnitude = {12'd0, product[36:4]};
        2'd2:    magnitude = {4'd0, product, 4'd0};
        default: magnitude = (|product[36:33]) ? '1 : {product[32:0], 12'd0};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    term_q      <= magnitude;
    term_sign_q <= partial_sign_q;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  assign result = normalize_term(term_sign_q, term_q);

  always_ff @(posedge clk) begin
    square_q <= grid_magnitude(result);
  end

  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (|progress_q[SQUARE2+PIPELINE:PIPELINE-1]),
    .test_enable (test_enable),
    .gated_clk   (constant_clk)
  );

  // A = ADD(ONE, t1 t1) and C = ADD(ONE, t2 t2) follow their squares by one
  // cycle
  always_ff @(posedge constant_clk) begin
    if (progress_q[KAPPA1 + PIPELINE - 1]) begin
      kappa1_q <= result;
    end
    if (progress_q[KAPPA2 + PIPELINE - 1]) begin
      kappa2_q <= result;
    end
    if (progress_q[CROSS + PIPELINE - 1]) begin
      x_q <= result;
    end
    if (progress_q[SQUARE1 + PIPELINE]) begin
      a_q <= sum_normalize(1'b0, grid_magnitude(STEP_ONE), 1'b0, square_q, 1'b1);
    end
    if (progress_q[SQUARE2 + PIPELINE]) begin
      c_q <= sum_normalize(1'b0, grid_magnitude(STEP_ONE), 1'b0, square_q, 1'b1);
    end
  end

  assign kappa1 = kappa1_q;
  assign kappa2 = kappa2_q;
  assign a      = a_q;
  assign c      = c_q;
  assign x      = x_q;

endmodule
