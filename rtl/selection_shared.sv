// ============================================================================
// selection_shared.sv : selection on multipliers shared over eight cycles
// ============================================================================

module selection_shared
  import v0f_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             candidate_valid,
  input  candidate_t       candidate,
  input  logic             event_end_valid,
  input  event_summary_t   event_end_summary,
  input  settings_t        settings,
  output logic             record_valid,
  output logic [63:0]      record_data,
  output logic             set_release,
  output logic             set_release_index,
  output logic             credit_return_selection,
  output logic             count_candidate,
  output logic             count_rejected_selection,
  output logic             count_event
);

  // A candidate starts in the cycle it arrives. Each shared unit serves it
  // within a window of at most eight issue cycles, and the next candidate
  // comes at least eight cycles later, so windows never overlap. Every value
  // register is read at most eight cycles after it is written.
  localparam int INTERVAL = 8;
  localparam int DECISION = 31;

  localparam logic [14:0] TRUNCATE_15 = 15'h7FFF;
  localparam logic [16:0] PION_PAIR   = 17'd638;
  localparam logic [16:0] PROTON_PION = 17'd14742;

  // ==========================================================================
  // Cycle registers
  // ==========================================================================

  logic [DECISION:1] slot_candidate;
  logic [DECISION:1] slot_trailer;
  logic [DECISION:1] slot_any;
  logic [DECISION:0] candidate_cycle;

  assign slot_any        = slot_candidate | slot_trailer;
  assign candidate_cycle = {slot_candidate, candidate_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_candidate <= '0;
      slot_trailer   <= '0;
    end
    else begin
      slot_candidate <= {slot_candidate[DECISION-1:1], candidate_valid};
      slot_trailer   <= {slot_trailer[DECISION-1:1], event_end_valid};
    end
  end

  // ==========================================================================
  // Operand selects
  // ==========================================================================

  // Each unit's one-hot selects come from a register of its own, loaded one
  // cycle ahead, so that no select fans out past one unit's multiplexers.
  logic [6:0] momentum_select;
  logic [7:0] distance_select;
  logic [7:0] norm_a_select;
  logic [6:0] norm_b_select;
  logic [3:0] weight_select;
  logic [7:0] bound_select;
  logic       bound_addend_select;
  logic [3:0] energy_select;
  logic [6:0] mass_select;
  logic [4:0] mass_addend_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      momentum_select     <= '0;
      distance_select     <= '0;
      norm_a_select       <= '0;
      norm_b_select       <= '0;
      weight_select       <= '0;
      bound_select        <= '0;
      bound_addend_select <= 1'b0;
      energy_select       <= '0;
      mass_select         <= '0;
      mass_addend_select  <= '0;
    end
    else begin
      momentum_select     <= candidate_cycle[6:0];
      distance_select     <= candidate_cycle[8:1];
      norm_a_select       <= candidate_cycle[11:4];
      norm_b_select       <= {candidate_cycle[12:7], candidate_cycle[5]};
      weight_select       <= {candidate_cycle[16:15], candidate_cycle[11:10]};
      bound_select        <= candidate_cycle[25:18];
      bound_addend_select <= |candidate_cycle[22:19];
      energy_select       <= candidate_cycle[18:15];
      mass_select         <= candidate_cycle[27:21];
      mass_addend_select  <= candidate_cycle[28:24];
    end
  end

  // ==========================================================================
  // Conversion to fixed point (cycle 0)
  // ==========================================================================

  logic signed [21:0] fixed_x_pos;
  logic signed [21:0] fixed_y_pos;
  logic signed [21:0] fixed_z_pos;
  logic signed [21:0] fixed_x_neg;
  logic signed [21:0] fixed_y_neg;
  logic signed [21:0] fixed_z_neg;
  logic signed [13:0] fixed_cos_pos;
  logic signed [13:0] fixed_sin_pos;
  logic signed [13:0] fixed_cos_neg;
  logic signed [13:0] fixed_sin_neg;

  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_x_pos (.value(candidate.position_x_pos), .fixed(fixed_x_pos));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_y_pos (.value(candidate.position_y_pos), .fixed(fixed_y_pos));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_z_pos (.value(candidate.position_z_pos), .fixed(fixed_z_pos));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_x_neg (.value(candidate.position_x_neg), .fixed(fixed_x_neg));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_y_neg (.value(candidate.position_y_neg), .fixed(fixed_y_neg));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_z_neg (.value(candidate.position_z_neg), .fixed(fixed_z_neg));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_cos_pos (.value(candidate.cos_phi_pos), .fixed(fixed_cos_pos));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_sin_pos (.value(candidate.sin_phi_pos), .fixed(fixed_sin_pos));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_cos_neg (.value(candidate.cos_phi_neg), .fixed(fixed_cos_neg));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_sin_neg (.value(candidate.sin_phi_neg), .fixed(fixed_sin_neg));

  logic signed [21:0] point_x_pos;
  logic signed [21:0] point_y_pos;
  logic signed [21:0] point_z_pos;
  logic signed [21:0] point_x_neg;
  logic signed [21:0] point_y_neg;
  logic signed [21:0] point_z_neg;
  logic signed [13:0] cos_pos;
  logic signed [13:0] sin_pos;
  logic signed [13:0] cos_neg;
  logic signed [13:0] sin_neg;
  logic signed [15:0] tan_lambda_pos;
  logic signed [15:0] tan_lambda_neg;
  logic        [15:0] inverse_pt_pos;
  logic        [15:0] inverse_pt_neg;
  logic               conversion_clk;

  clock_gate u_conversion_gate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (test_enable),
    .gated_clk   (conversion_clk)
  );

  always_ff @(posedge conversion_clk) begin
    point_x_pos    <= fixed_x_pos;
    point_y_pos    <= fixed_y_pos;
    point_z_pos    <= fixed_z_pos;
    point_x_neg    <= fixed_x_neg;
    point_y_neg    <= fixed_y_neg;
    point_z_neg    <= fixed_z_neg;
    cos_pos        <= fixed_cos_pos;
    sin_pos        <= fixed_sin_pos;
    cos_neg        <= fixed_cos_neg;
    sin_neg        <= fixed_sin_neg;
    tan_lambda_pos <= candidate.tan_lambda_pos;
    tan_lambda_neg <= candidate.tan_lambda_neg;
    inverse_pt_pos <= candidate.q_over_pt_pos[15] ? -candidate.q_over_pt_pos : candidate.q_over_pt_pos;
    inverse_pt_neg <= candidate.q_over_pt_neg[15] ? -candidate.q_over_pt_neg : candidate.q_over_pt_neg;
  end

  // The tag is the record's identity for a candidate and the token's counts
  // for a trailer.
  logic [30:0] record_tag;
  logic        tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (candidate_valid | event_end_valid),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (event_end_valid) begin
      record_tag <= event_end_summary;
    end
    else begin
      record_tag <= {12'd0, candidate.positive_index, candidate.negative_index, candidate.steps};
    end
  end

  // ==========================================================================
  // Value registers, by the cycle that writes them
  // ==========================================================================

  logic signed [22:0] separation_x;                // 1
  logic signed [22:0] separation_y;
  logic signed [22:0] separation_z;
  logic signed [22:0] position_sum_x;              // 1
  logic signed [22:0] position_sum_y;
  logic signed [22:0] position_sum_z;
  logic signed [22:0] decay_x;                     // 2
  logic signed [22:0] decay_y;
  logic signed [22:0] decay_z;
  logic signed [16:0] momentum_x_pos;              // 4
  logic signed [16:0] momentum_x_neg;              // 5
  logic signed [16:0] momentum_y_pos;              // 6
  logic signed [17:0] total_x;
  logic signed [18:0] coarse_x;
  logic signed [18:0] coarse_y;
  logic signed [18:0] coarse_z;
  logic        [13:0] record_vertex_x;
  logic        [13:0] record_vertex_y;
  logic signed [16:0] momentum_y_neg;              // 7
  logic        [33:0] distance_square;
  logic signed [18:0] momentum_z_pos;              // 8
  logic signed [17:0] total_y;
  logic        [31:0] radius_min_square;
  logic signed [18:0] momentum_z_neg;              // 9
  logic               dca_pass;
  logic        [12:0] dca_field;
  logic               radius_pass;
  logic        [30:0] scale;                       // 10
  logic signed [19:0] total_z;
  logic        [36:0] norm_pos;                    // 12
  logic        [25:0] vertex_norm;
  logic signed [37:0] mixed;                       // 13
  logic        [36:0] norm_neg;                    // 15
  logic        [28:0] momentum_norm;
  logic        [36:0] weight;
  logic        [26:0] alignment;                   // 16
  logic               dot_positive;
  logic signed [37:0] mixed_late;                  // 18
  logic        [37:0] sum_pos_proton;              // 19
  logic        [37:0] sum_neg_proton;              // 20
  logic        [3:0]  mass_shift;
  logic        [53:0] pointing_product;
  logic        [37:0] sum_pos_pion;                // 21
  logic        [37:0] sum_neg_pion;                // 22
  logic        [29:0] bound_partial;               // 22 to 25
  logic        [28:0] bound_lambda_high;           // 23
  logic        [28:0] bound_lambda_low;            // 24
  logic               dot_positive_late;
  logic        [28:0] bound_k0s_high;              // 25
  logic        [51:0] lambda_energy;
  logic        [28:0] bound_k0s_low;               // 26
  logic        [51:0] k0s_energy;
  logic        [53:0] alignment_square;            // 27
  logic        [53:0] lambda_high_difference;
  logic        [53:0] delta;                       // 28

  // ==========================================================================
  // Shared units
  // ==========================================================================

  logic        [34:0] momentum_result;
  logic        [42:0] distance_result;
  logic        [37:0] norm_a_result;
  logic        [45:0] norm_b_result;
  logic        [61:0] weight_result;
  logic        [70:0] bound_result;
  logic        [37:0] energy_result;
  logic        [53:0] mass_result;

  // A separation beyond 17 bits fails DCA_CUT for any setting, so it enters
  // as -2^16, whose square is already past every limit.
  function automatic logic signed [16:0] separation_of(logic signed [22:0] difference);
    if (difference[22:16] == 7'h00 || difference[22:16] == 7'h7F) begin
      return difference[16:0];
    end
    return 17'h10000;
  endfunction

  // A vertex coordinate at or beyond 2^20 fails RADIUS_MAX for any setting,
  // so it enters as -2^20, whose square is already out of every window.
  function automatic logic signed [20:0] radius_operand(logic signed [22:0] value);
    if (value[22:20] == 3'b000 || value[22:20] == 3'b111) begin
      return value[20:0];
    end
    return 21'h100000;
  endfunction

  // e = (N + ms(m)) >> sh, below 2^26
  function automatic logic signed [26:0] energy_of(logic [37:0] sum, logic [3:0] shift);
    logic [37:0] shifted;
    shifted = sum >> shift;
    return {1'b0, shifted[25:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Momentum: cycles 1 to 7
  // --------------------------------------------------------------------------

  logic signed [16:0] momentum_multiplicand;
  logic signed [16:0] momentum_multiplier;
  logic               momentum_negative;

  logic [16:0] momentum_factor [7];

  assign momentum_factor[0] = 17'(cos_pos);
  assign momentum_factor[1] = 17'(cos_neg);
  assign momentum_factor[2] = 17'(sin_pos);
  assign momentum_factor[3] = 17'(sin_neg);
  assign momentum_factor[4] = 17'(tan_lambda_pos);
  assign momentum_factor[5] = 17'(tan_lambda_neg);
  assign momentum_factor[6] = {1'b0, inverse_pt_neg};

  assign momentum_multiplicand = {1'b0, (momentum_select[0] | momentum_select[2] | momentum_select[4])
                                        ? inverse_pt_neg : inverse_pt_pos};

  always_comb begin
    momentum_multiplier = '0;
    for (int index = 0; index < 7; index++) begin
      momentum_multiplier |= {17{momentum_select[index]}} & momentum_factor[index];
    end
  end

  // The addend 4095 makes the product truncate toward zero in the shift
  // by 12, since the weight factor is never negative.
  selection_mac #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (35)
  ) u_momentum (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (|momentum_select),
    .multiplicand        (momentum_multiplicand),
    .multiplier          (momentum_multiplier),
    .accumulate          (1'b0),
    .accumulate_long     (1'b0),
    .addend              (momentum_negative ? 35'd4095 : 35'd0),
    .addend_carry        (1'b0),
    .multiplier_negative (momentum_negative),
    .result              (momentum_result)
  );

  // --------------------------------------------------------------------------
  // Distance: D2 (2 to 4), R2 (5, 6), Qp . Qp (7 to 9)
  // --------------------------------------------------------------------------

  logic signed [20:0] distance_operand;
  logic               distance_accumulate;

  logic [20:0] distance_source [8];

  assign distance_source[0] = 21'(separation_of(separation_x));
  assign distance_source[1] = 21'(separation_of(separation_y));
  assign distance_source[2] = 21'(separation_of(separation_z));
  assign distance_source[3] = radius_operand(decay_x);
  assign distance_source[4] = radius_operand(decay_y);
  assign distance_source[5] = 21'(coarse_x);
  assign distance_source[6] = 21'(coarse_y);
  assign distance_source[7] = 21'(coarse_z);

  assign distance_accumulate = ~(distance_select[0] | distance_select[3] | distance_select[5]);

  always_comb begin
    distance_operand = '0;
    for (int index = 0; index < 8; index++) begin
      distance_operand |= {21{distance_select[index]}} & distance_source[index];
    end
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (21),
    .MULTIPLIER_WIDTH   (21),
    .PRODUCT_WIDTH      (43)
  ) u_distance (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (|distance_select),
    .multiplicand        (distance_operand),
    .multiplier          (distance_operand),
    .accumulate          (distance_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (distance_result)
  );

  // --------------------------------------------------------------------------
  // Norm A: radius limits squared (5, 6), N1 (7 to 9), N2 (10 to 12)
  // --------------------------------------------------------------------------

  logic signed [19:0] norm_a_operand;
  logic               norm_a_accumulate;

  logic [19:0] norm_a_source [8];

  assign norm_a_source[0] = 20'({1'b0, settings.radius_min});
  assign norm_a_source[1] = 20'({1'b0, settings.radius_max});
  assign norm_a_source[2] = 20'(momentum_x_pos);
  assign norm_a_source[3] = 20'(momentum_y_pos);
  assign norm_a_source[4] = 20'(momentum_z_pos);
  assign norm_a_source[5] = 20'(momentum_x_neg);
  assign norm_a_source[6] = 20'(momentum_y_neg);
  assign norm_a_source[7] = 20'(momentum_z_neg);

  assign norm_a_accumulate = ~(norm_a_select[0] | norm_a_select[1] | norm_a_select[2] | norm_a_select[5]);

  always_comb begin
    norm_a_operand = '0;
    for (int index = 0; index < 8; index++) begin
      norm_a_operand |= {20{norm_a_select[index]}} & norm_a_source[index];
    end
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (20),
    .PRODUCT_WIDTH      (38)
  ) u_norm_a (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (|norm_a_select),
    .multiplicand        (norm_a_operand),
    .multiplier          (norm_a_operand),
    .accumulate          (norm_a_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (norm_a_result)
  );

  // --------------------------------------------------------------------------
  // Norm B: DCA_CUT squared (6), Dp (8 to 10), P . Qp (11 to 13)
  // --------------------------------------------------------------------------

  logic signed [19:0] norm_b_multiplicand;
  logic signed [19:0] norm_b_multiplier;
  logic               norm_b_accumulate;

  logic [19:0] norm_b_first [7];
  logic [19:0] norm_b_second [7];

  assign norm_b_first[0] = 20'({1'b0, settings.dca_cut});
  assign norm_b_first[1] = 20'(momentum_x_pos);
  assign norm_b_first[2] = 20'(momentum_y_pos);
  assign norm_b_first[3] = 20'(momentum_z_pos);
  assign norm_b_first[4] = 20'(total_x);
  assign norm_b_first[5] = 20'(total_y);
  assign norm_b_first[6] = total_z;
  assign norm_b_second[0] = 20'({1'b0, settings.dca_cut});
  assign norm_b_second[1] = 20'(momentum_x_neg);
  assign norm_b_second[2] = 20'(momentum_y_neg);
  assign norm_b_second[3] = 20'(momentum_z_neg);
  assign norm_b_second[4] = 20'(coarse_x);
  assign norm_b_second[5] = 20'(coarse_y);
  assign norm_b_second[6] = 20'(coarse_z);

  assign norm_b_accumulate = ~(norm_b_select[0] | norm_b_select[1] | norm_b_select[4]);

  always_comb begin
    norm_b_multiplicand = '0;
    norm_b_multiplier   = '0;
    for (int index = 0; index < 7; index++) begin
      norm_b_multiplicand |= {20{norm_b_select[index]}} & norm_b_first[index];
      norm_b_multiplier   |= {20{norm_b_select[index]}} & norm_b_second[index];
    end
  end

  // The dot product needs 40 bits and a sign, so the sum is kept to 46
  // bits with its sign at bit 45.
  selection_mac #(
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (20),
    .PRODUCT_WIDTH      (46)
  ) u_norm_b (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (|norm_b_select),
    .multiplicand        (norm_b_multiplicand),
    .multiplier          (norm_b_multiplier),
    .accumulate          (norm_b_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (norm_b_result)
  );

  // --------------------------------------------------------------------------
  // Weight: W^2 (11, 12) and pp qq (16, 17) in high and low partial products
  // --------------------------------------------------------------------------

  logic signed [37:0] weight_multiplicand;
  logic signed [16:0] weight_multiplier;
  logic               weight_accumulate;

  logic [16:0] weight_factor [4];

  assign weight_factor[0] = 17'(scale[30:16]);
  assign weight_factor[1] = {1'b0, scale[15:0]};
  assign weight_factor[2] = 17'(vertex_norm[25:16]);
  assign weight_factor[3] = {1'b0, vertex_norm[15:0]};

  assign weight_multiplicand = (weight_select[0] | weight_select[1]) ? 38'(scale) : 38'(momentum_norm);
  assign weight_accumulate   = weight_select[1] | weight_select[3];

  always_comb begin
    weight_multiplier = '0;
    for (int index = 0; index < 4; index++) begin
      weight_multiplier |= {17{weight_select[index]}} & weight_factor[index];
    end
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (38),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (62),
    .SHIFT_SHORT        (16)
  ) u_weight (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (|weight_select),
    .multiplicand        (weight_multiplicand),
    .multiplier          (weight_multiplier),
    .accumulate          (weight_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (weight_result)
  );

  // --------------------------------------------------------------------------
  // Bound: Dp + K(b) (19 to 22), dd^2 (23, 24), POINTING_COS2 pp qq (25, 26)
  // --------------------------------------------------------------------------

  logic signed [37:0] bound_multiplicand;
  logic signed [16:0] bound_multiplier;
  logic               bound_accumulate;
  logic               bound_long;
  logic               bound_negative;
  logic        [70:0] bound_addend;

  logic [16:0] bound_factor [8];

  assign bound_factor[0] = {1'b0, settings.lambda_high} - PROTON_PION;
  assign bound_factor[1] = {1'b0, settings.lambda_low} - PROTON_PION;
  assign bound_factor[2] = {1'b0, settings.k0s_high} - PION_PAIR;
  assign bound_factor[3] = {1'b0, settings.k0s_low} - PION_PAIR;
  assign bound_factor[4] = 17'(alignment[26:16]);
  assign bound_factor[5] = {1'b0, alignment[15:0]};
  assign bound_factor[6] = {1'b0, settings.pointing_cos2};
  assign bound_factor[7] = {1'b0, settings.pointing_cos2};

  assign bound_multiplicand = ({38{|bound_select[3:0]}} & 38'(weight))
                            | ({38{|bound_select[5:4]}} & 38'(alignment))
                            | ({38{bound_select[6]}} & 38'(pointing_product[53:28]))
                            | ({38{bound_select[7]}} & 38'(pointing_product[27:0]));
  assign bound_accumulate   = bound_select[5] | bound_select[7];
  assign bound_long         = bound_select[7];

  always_comb begin
    bound_multiplier = '0;
    for (int index = 0; index < 8; index++) begin
      bound_multiplier |= {17{bound_select[index]}} & bound_factor[index];
    end
  end

  // Dp * 2^15 enters as the addend and the truncation of K toward zero
  // fills the low bits, so the result shifted by 15 is Dp + K(b).
  assign bound_addend = bound_addend_select
                      ? (71'(mixed_late) << 15) | 71'(bound_negative ? TRUNCATE_15 : 15'd0)
                      : '0;

  selection_mac #(
    .MULTIPLICAND_WIDTH (38),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (71),
    .SHIFT_SHORT        (16),
    .SHIFT_LONG         (28)
  ) u_bound (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (|bound_select),
    .multiplicand        (bound_multiplicand),
    .multiplier          (bound_multiplier),
    .accumulate          (bound_accumulate),
    .accumulate_long     (bound_long),
    .addend              (bound_addend),
    .addend_carry        (1'b0),
    .multiplier_negative (bound_negative),
    .result              (bound_result)
  );

  // --------------------------------------------------------------------------
  // Energy: N + ms(m) of both tracks and both masses (16 to 19)
  // --------------------------------------------------------------------------

  logic [36:0] energy_norm;
  logic        energy_proton;

  assign energy_norm   = (energy_select[0] | energy_select[2]) ? norm_pos : norm_neg;
  assign energy_proton = energy_select[0] | energy_select[1];

  selection_energy u_energy (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .operand_enable (|energy_select),
    .weight         (weight),
    .norm           (energy_norm),
    .proton         (energy_proton),
    .energy_sum     (energy_result)
  );

  // --------------------------------------------------------------------------
  // Mass: energy products (22, 23, 25) and q^2 less them (24, 26 to 28)
  // --------------------------------------------------------------------------

  logic signed [26:0] mass_multiplicand;
  logic signed [26:0] mass_multiplier;
  logic        [53:0] mass_addend;

  logic [26:0] mass_first [7];
  logic [26:0] mass_second [7];

  assign mass_first[0] = energy_of(sum_pos_proton, mass_shift);
  assign mass_first[1] = energy_of(sum_pos_pion, mass_shift);
  assign mass_first[2] = bound_lambda_high[26:0];
  assign mass_first[3] = energy_of(sum_pos_pion, mass_shift);
  assign mass_first[4] = bound_lambda_low[26:0];
  assign mass_first[5] = bound_k0s_high[26:0];
  assign mass_first[6] = bound_k0s_low[26:0];
  assign mass_second[0] = energy_of(energy_result, mass_shift);
  assign mass_second[1] = energy_of(sum_neg_pion, mass_shift);
  assign mass_second[2] = bound_lambda_high[26:0];
  assign mass_second[3] = energy_of(sum_neg_proton, mass_shift);
  assign mass_second[4] = bound_lambda_low[26:0];
  assign mass_second[5] = bound_k0s_high[26:0];
  assign mass_second[6] = bound_k0s_low[26:0];

  always_comb begin
    mass_multiplicand = '0;
    mass_multiplier   = '0;
    for (int index = 0; index < 7; index++) begin
      mass_multiplicand |= {27{mass_select[index]}} & mass_first[index];
      mass_multiplier   |= {27{mass_select[index]}} & mass_second[index];
    end
  end

  // The Lambda product is subtracted straight from the unit's own result
  // in cycle 25, the cycle before it is held in lambda_energy.
  always_comb begin
    mass_addend = '0;
    if (mass_addend_select[0]) begin
      mass_addend = ~mass_result;
    end
    if (mass_addend_select[1] | mass_addend_select[2]) begin
      mass_addend = ~54'(lambda_energy);
    end
    if (mass_addend_select[3] | mass_addend_select[4]) begin
      mass_addend = ~54'(k0s_energy);
    end
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (27),
    .MULTIPLIER_WIDTH   (27),
    .PRODUCT_WIDTH      (54)
  ) u_mass (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (|mass_select),
    .multiplicand        (mass_multiplicand),
    .multiplier          (mass_multiplier),
    .accumulate          (1'b0),
    .accumulate_long     (1'b0),
    .addend              (mass_addend),
    .addend_carry        (|mass_addend_select),
    .multiplier_negative (),
    .result              (mass_result)
  );

  // ==========================================================================
  // Value register updates
  // ==========================================================================

  // sh of the mass test from the proton sums of both tracks
  function automatic logic [3:0] shift_of(logic [37:0] proton_sums);
    for (int bit_index = 37; bit_index >= 26; bit_index--) begin
      if (proton_sums[bit_index]) begin
        return 4'(bit_index - 25);
      end
    end
    return 4'd0;
  endfunction

  // q = clamp(trunc((Dp + K) / 2^sh), 2^26) from Dp + K shifted by 15, in
  // two cycles. The first keeps the low 27 bits of the shifted sum, its sign,
  // whether any bit shifted out was set and whether the bits above 26 are
  // all zero.
  function automatic logic [29:0] bound_shifted(logic [54:0] value, logic [3:0] shift);
    logic signed [39:0] sum;
    logic signed [39:0] shifted;
    logic        [39:0] dropped;
    sum     = value[54:15];
    shifted = sum >>> shift;
    dropped = sum & ((40'd1 << shift) - 40'd1);
    return {sum[39], dropped != '0, shifted[39:26] == '0, shifted[26:0]};
  endfunction

  // The second rounds a negative sum toward zero and flags a q at or past
  // 2^26. It holds the flag, the sign and the 27-bit value, which is exact
  // whenever the flag is clear. Only the upper limit can act: |Dp| is at
  // most the larger N and K at least -0.45 Wt, against 0.88 Wt in the
  // proton term that sets sh, so Dp + K never reaches -2^(26 + sh).
  // A negative shifted sum is at most -1, so the rounded q is zero only when
  // all 27 bits are ones and the sum is rounded up, which is tested beside
  // the increment rather than after it.
  function automatic logic [28:0] bound_of(logic [29:0] partial);
    logic increment;
    increment = partial[29] & partial[28];
    return {~partial[29] & ~partial[27], partial[29] & ~(increment & (partial[26:0] == '1)),
            partial[26:0] + 27'(increment)};
  endfunction

  // high_ok and low_ok of one limit, a saturated q deciding by its sign alone
  function automatic logic high_pass(logic [28:0] bound, logic square_above);
    return bound[28] ? ~bound[27] : (~bound[27] & square_above);
  endfunction

  // A zero q needs no test of its own, since 0 - e1 e2 is never above zero.
  function automatic logic low_pass(logic [28:0] bound, logic square_below);
    return bound[28] ? bound[27] : (bound[27] | square_below);
  endfunction

  function automatic logic signed [22:0] decay_of(logic signed [22:0] position_sum, logic [15:0] vertex);
    logic signed [22:0] half;
    half = signed'(position_sum + 23'(position_sum[22])) >>> 1;
    return half - 23'(signed'(vertex));
  endfunction

  function automatic logic signed [18:0] coarse_of(logic signed [22:0] value);
    logic signed [22:0] shifted;
    shifted = (value + (value[22] ? 23'sd15 : 23'sd0)) >>> 4;
    return shifted[18:0];
  endfunction

  function automatic logic [13:0] record_vertex_of(logic signed [22:0] value);
    logic signed [22:0] shifted;
    shifted = (value + (value[22] ? 23'sd63 : 23'sd0)) >>> 6;
    if (shifted > 23'sd8191) begin
      return 14'd8191;
    end
    if (shifted < -23'sd8191) begin
      return -14'sd8191;
    end
    return shifted[13:0];
  endfunction

  logic        cycle_1_clk;
  logic        cycle_2_clk;
  logic        cycle_4_clk;
  logic        cycle_5_clk;
  logic        cycle_6_clk;
  logic        cycle_7_clk;
  logic        cycle_8_clk;
  logic        cycle_10_clk;
  logic        cycle_12_clk;
  logic        cycle_13_clk;
  logic        cycle_15_clk;
  logic        cycle_16_clk;
  logic        cycle_18_clk;
  logic        cycle_19_clk;
  logic        cycle_20_clk;
  logic        cycle_21_clk;
  logic        cycle_22_clk;
  logic        bound_partial_clk;
  logic        cycle_23_clk;
  logic        cycle_24_clk;
  logic        cycle_25_clk;
  logic        cycle_26_clk;
  logic        cycle_27_clk;
  logic        cycle_28_clk;

  logic        pointing_pass;
  logic        lambda_high_pass;
  logic        anti_high_pass;
  logic        lambda_low_pass;
  logic        anti_low_pass;
  logic        k0s_high_pass;

  // cycle 1
  clock_gate u_cycle_1_gate (
    .clk         (clk),
    .enable      (slot_candidate[1]),
    .test_enable (test_enable),
    .gated_clk   (cycle_1_clk)
  );

  always_ff @(posedge cycle_1_clk) begin
    separation_x   <= 23'(point_x_pos) - 23'(point_x_neg);
    separation_y   <= 23'(point_y_pos) - 23'(point_y_neg);
    separation_z   <= 23'(point_z_pos) - 23'(point_z_neg);
    position_sum_x <= 23'(point_x_pos) + 23'(point_x_neg);
    position_sum_y <= 23'(point_y_pos) + 23'(point_y_neg);
    position_sum_z <= 23'(point_z_pos) + 23'(point_z_neg);
  end

  // cycle 2
  clock_gate u_cycle_2_gate (
    .clk         (clk),
    .enable      (slot_candidate[2]),
    .test_enable (test_enable),
    .gated_clk   (cycle_2_clk)
  );

  always_ff @(posedge cycle_2_clk) begin
    decay_x <= decay_of(position_sum_x, settings.vertex_x);
    decay_y <= decay_of(position_sum_y, settings.vertex_y);
    decay_z <= decay_of(position_sum_z, settings.vertex_z);
  end

  // cycles 4 and 5
  clock_gate u_cycle_4_gate (
    .clk         (clk),
    .enable      (slot_candidate[4]),
    .test_enable (test_enable),
    .gated_clk   (cycle_4_clk)
  );

  always_ff @(posedge cycle_4_clk) begin
    momentum_x_pos <= momentum_result[28:12];
  end

  clock_gate u_cycle_5_gate (
    .clk         (clk),
    .enable      (slot_candidate[5]),
    .test_enable (test_enable),
    .gated_clk   (cycle_5_clk)
  );

  always_ff @(posedge cycle_5_clk) begin
    momentum_x_neg <= momentum_result[28:12];
  end

  // cycle 6
  clock_gate u_cycle_6_gate (
    .clk         (clk),
    .enable      (slot_candidate[6]),
    .test_enable (test_enable),
    .gated_clk   (cycle_6_clk)
  );

  always_ff @(posedge cycle_6_clk) begin
    momentum_y_pos  <= momentum_result[28:12];
    total_x         <= 18'(momentum_x_pos) + 18'(momentum_x_neg);
    coarse_x        <= coarse_of(decay_x);
    coarse_y        <= coarse_of(decay_y);
    coarse_z        <= coarse_of(decay_z);
    record_vertex_x <= record_vertex_of(decay_x);
    record_vertex_y <= record_vertex_of(decay_y);
  end

  // cycle 7
  clock_gate u_cycle_7_gate (
    .clk         (clk),
    .enable      (slot_candidate[7]),
    .test_enable (test_enable),
    .gated_clk   (cycle_7_clk)
  );

  always_ff @(posedge cycle_7_clk) begin
    momentum_y_neg  <= momentum_result[28:12];
    distance_square <= distance_result[33:0];
  end

  // cycle 8
  clock_gate u_cycle_8_gate (
    .clk         (clk),
    .enable      (slot_candidate[8]),
    .test_enable (test_enable),
    .gated_clk   (cycle_8_clk)
  );

  always_ff @(posedge cycle_8_clk) begin
    momentum_z_pos    <= momentum_result[30:12];
    total_y           <= 18'(momentum_y_pos) + 18'(momentum_y_neg);
    radius_min_square <= norm_a_result[31:0];
  end

  // cycle 9
  always_ff @(posedge clk) begin
    if (slot_candidate[9]) begin
      momentum_z_neg <= momentum_result[30:12];
      dca_pass       <= distance_square <= 34'(norm_b_result[31:0]);
      dca_field      <= (distance_square[33:17] != 17'd0) ? 13'h1FFF : distance_square[16:4];
      radius_pass    <= (distance_result[41:0] >= 42'({radius_min_square, 8'd0}))
                      & (distance_result[41:0] <= 42'({norm_a_result[31:0], 8'd0}));
    end
  end

  // cycle 10
  clock_gate u_cycle_10_gate (
    .clk         (clk),
    .enable      (slot_candidate[10]),
    .test_enable (test_enable),
    .gated_clk   (cycle_10_clk)
  );

  always_ff @(posedge cycle_10_clk) begin
    scale   <= momentum_result[30:0];
    total_z <= 20'(momentum_z_pos) + 20'(momentum_z_neg);
  end

  // cycle 12
  clock_gate u_cycle_12_gate (
    .clk         (clk),
    .enable      (slot_candidate[12]),
    .test_enable (test_enable),
    .gated_clk   (cycle_12_clk)
  );

  always_ff @(posedge cycle_12_clk) begin
    norm_pos    <= norm_a_result[36:0];
    vertex_norm <= distance_result[35:10];
  end

  // cycle 13
  clock_gate u_cycle_13_gate (
    .clk         (clk),
    .enable      (slot_candidate[13]),
    .test_enable (test_enable),
    .gated_clk   (cycle_13_clk)
  );

  always_ff @(posedge cycle_13_clk) begin
    mixed <= norm_b_result[37:0];
  end

  // cycle 15
  logic [39:0] momentum_total_norm;

  assign momentum_total_norm = 40'(norm_pos) + 40'(norm_a_result[36:0]) + (40'(mixed) << 1);

  clock_gate u_cycle_15_gate (
    .clk         (clk),
    .enable      (slot_candidate[15]),
    .test_enable (test_enable),
    .gated_clk   (cycle_15_clk)
  );

  always_ff @(posedge cycle_15_clk) begin
    norm_neg      <= norm_a_result[36:0];
    momentum_norm <= momentum_total_norm[38:10];
    weight        <= weight_result[60:24];
  end

  // cycle 16
  clock_gate u_cycle_16_gate (
    .clk         (clk),
    .enable      (slot_candidate[16]),
    .test_enable (test_enable),
    .gated_clk   (cycle_16_clk)
  );

  always_ff @(posedge cycle_16_clk) begin
    alignment    <= norm_b_result[36:10];
    dot_positive <= ~norm_b_result[45] & (norm_b_result != '0);
  end

  // cycle 18
  clock_gate u_cycle_18_gate (
    .clk         (clk),
    .enable      (slot_candidate[18]),
    .test_enable (test_enable),
    .gated_clk   (cycle_18_clk)
  );

  always_ff @(posedge cycle_18_clk) begin
    mixed_late <= mixed;
  end

  // cycles 19 to 22
  clock_gate u_cycle_19_gate (
    .clk         (clk),
    .enable      (slot_candidate[19]),
    .test_enable (test_enable),
    .gated_clk   (cycle_19_clk)
  );

  always_ff @(posedge cycle_19_clk) begin
    sum_pos_proton <= energy_result;
  end

  clock_gate u_cycle_20_gate (
    .clk         (clk),
    .enable      (slot_candidate[20]),
    .test_enable (test_enable),
    .gated_clk   (cycle_20_clk)
  );

  always_ff @(posedge cycle_20_clk) begin
    sum_neg_proton   <= energy_result;
    mass_shift       <= shift_of(sum_pos_proton | energy_result);
    pointing_product <= weight_result[53:0];
  end

  clock_gate u_cycle_21_gate (
    .clk         (clk),
    .enable      (slot_candidate[21]),
    .test_enable (test_enable),
    .gated_clk   (cycle_21_clk)
  );

  always_ff @(posedge cycle_21_clk) begin
    sum_pos_pion <= energy_result;
  end

  clock_gate u_cycle_22_gate (
    .clk         (clk),
    .enable      (slot_candidate[22]),
    .test_enable (test_enable),
    .gated_clk   (cycle_22_clk)
  );

  always_ff @(posedge cycle_22_clk) begin
    sum_neg_pion <= energy_result;
  end

  // cycles 22 to 26: the four window limits
  clock_gate u_bound_partial_gate (
    .clk         (clk),
    .enable      (|slot_candidate[25:22]),
    .test_enable (test_enable),
    .gated_clk   (bound_partial_clk)
  );

  always_ff @(posedge bound_partial_clk) begin
    bound_partial <= bound_shifted(bound_result[54:0], mass_shift);
  end

  clock_gate u_cycle_23_gate (
    .clk         (clk),
    .enable      (slot_candidate[23]),
    .test_enable (test_enable),
    .gated_clk   (cycle_23_clk)
  );

  always_ff @(posedge cycle_23_clk) begin
    bound_lambda_high <= bound_of(bound_partial);
  end

  clock_gate u_cycle_24_gate (
    .clk         (clk),
    .enable      (slot_candidate[24]),
    .test_enable (test_enable),
    .gated_clk   (cycle_24_clk)
  );

  always_ff @(posedge cycle_24_clk) begin
    bound_lambda_low  <= bound_of(bound_partial);
    dot_positive_late <= dot_positive;
  end

  clock_gate u_cycle_25_gate (
    .clk         (clk),
    .enable      (slot_candidate[25]),
    .test_enable (test_enable),
    .gated_clk   (cycle_25_clk)
  );

  always_ff @(posedge cycle_25_clk) begin
    bound_k0s_high <= bound_of(bound_partial);
    lambda_energy  <= mass_result[51:0];
  end

  clock_gate u_cycle_26_gate (
    .clk         (clk),
    .enable      (slot_candidate[26]),
    .test_enable (test_enable),
    .gated_clk   (cycle_26_clk)
  );

  always_ff @(posedge cycle_26_clk) begin
    bound_k0s_low <= bound_of(bound_partial);
    k0s_energy    <= mass_result[51:0];
  end

  // cycles 27 and 28
  clock_gate u_cycle_27_gate (
    .clk         (clk),
    .enable      (slot_candidate[27]),
    .test_enable (test_enable),
    .gated_clk   (cycle_27_clk)
  );

  always_ff @(posedge cycle_27_clk) begin
    alignment_square       <= bound_result[53:0];
    lambda_high_difference <= mass_result;
  end

  clock_gate u_cycle_28_gate (
    .clk         (clk),
    .enable      (slot_candidate[28]),
    .test_enable (test_enable),
    .gated_clk   (cycle_28_clk)
  );

  always_ff @(posedge cycle_28_clk) begin
    delta <= mass_result;
  end

  // window flags
  always_ff @(posedge clk) begin
    if (slot_candidate[27]) begin
      lambda_high_pass <= high_pass(bound_lambda_high, ~mass_result[53]);
    end
    if (slot_candidate[28]) begin
      anti_high_pass <= high_pass(bound_lambda_high, signed'(lambda_high_difference) >= signed'(mass_result));
    end
    if (slot_candidate[29]) begin
      lambda_low_pass <= low_pass(bound_lambda_low, mass_result[53] | (mass_result == '0));
      anti_low_pass   <= low_pass(bound_lambda_low, signed'(delta) >= signed'(mass_result));
      pointing_pass   <= dot_positive_late & ({alignment_square, 16'd0} >= bound_result[69:0]);
    end
    if (slot_candidate[30]) begin
      k0s_high_pass <= high_pass(bound_k0s_high, ~mass_result[53]);
    end
  end

  // ==========================================================================
  // Record fields carried to the decision
  // ==========================================================================

  logic [30:0] record_tag_4;
  logic [30:0] record_tag_8;
  logic [73:0] record_fields_12;
  logic [73:0] record_fields_16;
  logic [73:0] record_fields_20;
  logic [73:0] record_fields_24;
  logic [73:0] record_fields_28;
  logic        tag_4_clk;
  logic        tag_8_clk;
  logic        fields_12_clk;
  logic        fields_16_clk;
  logic        fields_20_clk;
  logic        fields_24_clk;
  logic        fields_28_clk;

  clock_gate u_tag_4_gate (
    .clk         (clk),
    .enable      (slot_any[4]),
    .test_enable (test_enable),
    .gated_clk   (tag_4_clk)
  );

  always_ff @(posedge tag_4_clk) begin
    record_tag_4 <= record_tag;
  end

  clock_gate u_tag_8_gate (
    .clk         (clk),
    .enable      (slot_any[8]),
    .test_enable (test_enable),
    .gated_clk   (tag_8_clk)
  );

  always_ff @(posedge tag_8_clk) begin
    record_tag_8 <= record_tag_4;
  end

  clock_gate u_fields_12_gate (
    .clk         (clk),
    .enable      (slot_any[12]),
    .test_enable (test_enable),
    .gated_clk   (fields_12_clk)
  );

  always_ff @(posedge fields_12_clk) begin
    record_fields_12 <= {record_tag_8, record_vertex_x, record_vertex_y, dca_pass, dca_field, radius_pass};
  end

  clock_gate u_fields_16_gate (
    .clk         (clk),
    .enable      (slot_any[16]),
    .test_enable (test_enable),
    .gated_clk   (fields_16_clk)
  );

  always_ff @(posedge fields_16_clk) begin
    record_fields_16 <= record_fields_12;
  end

  clock_gate u_fields_20_gate (
    .clk         (clk),
    .enable      (slot_any[20]),
    .test_enable (test_enable),
    .gated_clk   (fields_20_clk)
  );

  always_ff @(posedge fields_20_clk) begin
    record_fields_20 <= record_fields_16;
  end

  clock_gate u_fields_24_gate (
    .clk         (clk),
    .enable      (slot_any[24]),
    .test_enable (test_enable),
    .gated_clk   (fields_24_clk)
  );

  always_ff @(posedge fields_24_clk) begin
    record_fields_24 <= record_fields_20;
  end

  clock_gate u_fields_28_gate (
    .clk         (clk),
    .enable      (slot_any[28]),
    .test_enable (test_enable),
    .gated_clk   (fields_28_clk)
  );

  always_ff @(posedge fields_28_clk) begin
    record_fields_28 <= record_fields_24;
  end

  // ==========================================================================
  // Decision and release (cycle 31)
  // ==========================================================================

  logic [30:0] release_payload;
  logic [13:0] release_vertex_x;
  logic [13:0] release_vertex_y;
  logic        release_dca_pass;
  logic [12:0] release_dca_field;
  logic        release_radius_pass;
  logic        decide;
  logic        decide_trailer;
  logic        k0s_pass;
  logic        lambda_pass;
  logic        anti_pass;
  logic        accepted;
  logic [63:0] candidate_record;
  logic [63:0] trailer_record;
  logic [15:0] event_number;
  logic [15:0] event_candidates;
  logic        counter_clk;
  logic        record_clk;

  assign {release_payload, release_vertex_x, release_vertex_y,
          release_dca_pass, release_dca_field, release_radius_pass} = record_fields_28;

  assign decide         = slot_any[DECISION];
  assign decide_trailer = slot_trailer[DECISION];

  assign k0s_pass    = k0s_high_pass & low_pass(bound_k0s_low, mass_result[53] | (mass_result == '0));
  assign lambda_pass = lambda_high_pass & lambda_low_pass;
  assign anti_pass   = anti_high_pass & anti_low_pass;
  assign accepted    = release_dca_pass & release_radius_pass & pointing_pass
                     & (k0s_pass | lambda_pass | anti_pass);

  assign candidate_record = {1'b0, anti_pass, lambda_pass, k0s_pass, release_payload[18:0],
                             release_vertex_x, release_vertex_y, release_dca_field};
  assign trailer_record   = {1'b1, event_number, event_candidates, release_payload[29:0], 1'b0};

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= decide_trailer ? trailer_record : candidate_record;
  end

  // Records are counted when decided, so a trailer always sees every
  // record of its event, which is decided at least 4 cycles earlier.
  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (decide | reset),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      event_number     <= '0;
      event_candidates <= '0;
    end
    else if (decide_trailer) begin
      event_number     <= event_number + 16'd1;
      event_candidates <= '0;
    end
    else if (accepted && event_candidates != 16'hFFFF) begin
      event_candidates <= event_candidates + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid             <= 1'b0;
      set_release              <= 1'b0;
      set_release_index        <= 1'b0;
      credit_return_selection  <= 1'b0;
      count_candidate          <= 1'b0;
      count_rejected_selection <= 1'b0;
      count_event              <= 1'b0;
    end
    else begin
      record_valid             <= decide & (decide_trailer | accepted);
      set_release              <= decide_trailer;
      credit_return_selection  <= decide & ~decide_trailer & ~accepted;
      count_candidate          <= decide & ~decide_trailer & accepted;
      count_rejected_selection <= decide & ~decide_trailer & ~accepted;
      count_event              <= decide_trailer;
      if (decide_trailer) begin
        set_release_index <= release_payload[30];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A candidate inside the interval of the one before would share its
  // windows, and a pulse within 4 cycles of the one before would overtake
  // its record fields. Every pulse gives its outcome 32 cycles later unless
  // a reset comes between, and no output comes without one. Scan scrambles
  // the registers, so the checks rest from a rise of test_enable until the
  // next reset.
`ifndef SYNTHESIS
  logic                scan_seen;
  logic [DECISION+1:1] candidate_due;
  logic [DECISION+1:1] trailer_due;

  always_ff @(posedge clk) begin
    scan_seen     <= ~reset & (scan_seen | test_enable);
    candidate_due <= reset ? '0 : {candidate_due[DECISION:1], candidate_valid};
    trailer_due   <= reset ? '0 : {trailer_due[DECISION:1], event_end_valid};
  end

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    !candidate_valid || (slot_candidate[INTERVAL-1:1] == '0));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    !(candidate_valid || event_end_valid) || ((slot_any[3:1] == '0) && !(candidate_valid && event_end_valid)));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    $onehot0(momentum_select) && $onehot0(distance_select) && $onehot0(norm_a_select)
    && $onehot0(norm_b_select) && $onehot0(weight_select) && $onehot0(bound_select)
    && $onehot0(energy_select) && $onehot0(mass_select) && $onehot0(mass_addend_select));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    (record_valid | credit_return_selection) == (candidate_due[DECISION+1] | trailer_due[DECISION+1]));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    set_release == trailer_due[DECISION+1]);
`endif

endmodule
