// ============================================================================
// reciprocal_seed.sv : interpolated reciprocal of the determinant
// ============================================================================

module reciprocal_seed
  import step_float_pkg::*;
#(
  parameter int START = 0,
  parameter int PHASE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [23:0] determinant,
  output logic [23:0] seed
);

  // Y(j) = floor(2^24 / (128 + j)) and its forward difference, entry j at
  // bits 18j and 10j of the two tables
  function automatic logic [17:0] base(int j);
    return 18'((1 << 24) / (128 + j));
  endfunction

  function automatic logic [2303:0] base_table();
    logic [2303:0] entries;
    for (int j = 0; j < 128; j++) begin
      entries[18 * j +: 18] = base(j);
    end
    return entries;
  endfunction

  function automatic logic [1279:0] slope_table();
    logic [1279:0] entries;
    for (int j = 0; j < 128; j++) begin
      entries[10 * j +: 10] = 10'(base(j) - base(j + 1));
    end
    return entries;
  endfunction

  localparam logic [2303:0] BASE  = base_table();
  localparam logic [1279:0] SLOPE = slope_table();

  logic [7:0]  residue_q;
  logic [4:0]  leading_one;
  logic [20:0] aligned;
  logic        leading_clk;
  logic        table_clk;
  logic        product_clk;
  logic        interpolate_clk;
  logic        output_clk;

  logic        leading_positive_q;
  logic [5:0]  leading_position_q;
  logic [19:0] leading_fraction_q;

  logic        table_positive_q;
  logic [5:0]  table_position_q;
  logic [12:0] table_remainder_q;
  logic [17:0] table_base_q;
  logic [9:0]  table_slope_q;

  logic        product_positive_q;
  logic [5:0]  product_position_q;
  logic [17:0] product_base_q;
  logic [22:0] product_q;

  logic [30:0] interpolation;
  logic        interpolate_positive_q;
  logic [5:0]  interpolate_position_q;
  logic [17:0] interpolate_value_q;

  logic [48:0] scaled;
  logic [23:0] output_seed_q;

  // residue of the cycle, one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_q <= 8'b1 << PHASE;
    end else begin
      residue_q <= {residue_q[6:0], residue_q[7]};
    end
  end

  clock_gate u_leading_gate (
    .clk         (clk),
    .enable      (residue_q[START % 8]),
    .test_enable (test_enable),
    .gated_clk   (leading_clk)
  );

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (residue_q[(START + 1) % 8]),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (residue_q[(START + 2) % 8]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  clock_gate u_interpolate_gate (
    .clk         (clk),
    .enable      (residue_q[(START + 3) % 8]),
    .test_enable (test_enable),
    .gated_clk   (interpolate_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (residue_q[(START + 4) % 8]),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Leading-one stage
  // ==========================================================================

  always_comb begin
    leading_one = '0;
    for (int b = 0; b < 21; b++) begin
      if (determinant[b]) begin
        leading_one = 5'(b);
      end
    end
  end

  assign aligned = determinant[20:0] << (5'd20 - leading_one);

  always_ff @(posedge leading_clk) begin
    leading_positive_q <= ~determinant[23] & (|determinant[20:0]);
    leading_position_q <= {1'b0, leading_one} + {1'b0, determinant[22:21], 3'd0};
    leading_fraction_q <= aligned[19:0];
  end

  // ==========================================================================
  // Table stage
  // ==========================================================================

  always_ff @(posedge table_clk) begin
    table_positive_q  <= leading_positive_q;
    table_position_q  <= leading_position_q;
    table_remainder_q <= leading_fraction_q[12:0];
    table_base_q      <= BASE[18 * leading_fraction_q[19:13] +: 18];
    table_slope_q     <= SLOPE[10 * leading_fraction_q[19:13] +: 10];
  end

  // ==========================================================================
  // Product and interpolation stages
  // ==========================================================================

  always_ff @(posedge product_clk) begin
    product_positive_q <= table_positive_q;
    product_position_q <= table_position_q;
    product_base_q     <= table_base_q;
    product_q          <= table_slope_q * table_remainder_q;
  end

  assign interpolation = {product_base_q, 13'd0} - {8'd0, product_q};

  always_ff @(posedge interpolate_clk) begin
    interpolate_positive_q <= product_positive_q;
    interpolate_position_q <= product_position_q;
    interpolate_value_q    <= interpolation[30:13];
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // y * 2^(31 - k), truncated toward zero for k above 31
  always_comb begin
    if (interpolate_position_q <= 6'd31) begin
      scaled = {31'd0, interpolate_value_q} << (6'd31 - interpolate_position_q);
    end else begin
      scaled = {31'd0, interpolate_value_q} >> (interpolate_position_q - 6'd31);
    end
  end

  always_ff @(posedge output_clk) begin
    if (!interpolate_positive_q) begin
      output_seed_q <= '0;
    end else if (|scaled[48:45]) begin
      output_seed_q <= {1'b0, 2'd3, 21'h1fffff};
    end else begin
      output_seed_q <= normalize_term(1'b0, scaled[44:0]);
    end
  end

  assign seed = output_seed_q;

endmodule
