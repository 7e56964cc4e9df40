// ============================================================================
// selection_slotted.sv : selection at one candidate every four cycles
// ============================================================================

module selection_slotted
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

  // Work is scheduled modulo 4 from the start of a slot, which always falls
  // on phase 0. Every shared unit serves one step of the slot in each phase,
  // and every value register is written once per slot and read within the
  // four cycles before the next slot can write it again.
  localparam int DECISION = 28;

  localparam logic [14:0] TRUNCATE_15 = 15'h7FFF;
  localparam logic [16:0] PION_PAIR   = 17'd638;
  localparam logic [16:0] PROTON_PION = 17'd14742;

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [1:0]          phase;
  logic                slot_pending;
  logic                slot_pending_trailer;
  logic [1:0]          slot_pending_delay;
  logic                slot_start;
  logic                conversion_start;
  logic [DECISION:1]   slot_candidate;
  logic [DECISION:1]   slot_trailer;
  logic [DECISION:1]   slot_any;

  assign slot_start       = slot_pending & (phase == 2'd0);
  assign conversion_start = slot_start & ~slot_pending_trailer;
  assign slot_any         = slot_candidate | slot_trailer;

  // A pulse waits for the next phase 0. The phase it arrived in is kept as
  // the delay that the release adds back, so the latency is fixed.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase                <= 2'd0;
      slot_pending         <= 1'b0;
      slot_pending_trailer <= 1'b0;
      slot_pending_delay   <= 2'd0;
      slot_candidate       <= '0;
      slot_trailer         <= '0;
    end
    else begin
      phase          <= phase + 2'd1;
      slot_candidate <= {slot_candidate[DECISION-1:1], conversion_start};
      slot_trailer   <= {slot_trailer[DECISION-1:1], slot_start & slot_pending_trailer};
      if (candidate_valid | event_end_valid) begin
        slot_pending         <= 1'b1;
        slot_pending_trailer <= event_end_valid;
        slot_pending_delay   <= phase;
      end
      else if (slot_start) begin
        slot_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Inputs held until the slot starts
  // ==========================================================================

  candidate_t     held_candidate;
  event_summary_t held_summary;
  logic           candidate_clk;
  logic           summary_clk;

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    held_candidate <= candidate;
  end

  clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (event_end_valid),
    .test_enable (test_enable),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    held_summary <= event_end_summary;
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

  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_x_pos (.value(held_candidate.position_x_pos), .fixed(fixed_x_pos));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_y_pos (.value(held_candidate.position_y_pos), .fixed(fixed_y_pos));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_z_pos (.value(held_candidate.position_z_pos), .fixed(fixed_z_pos));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_x_neg (.value(held_candidate.position_x_neg), .fixed(fixed_x_neg));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_y_neg (.value(held_candidate.position_y_neg), .fixed(fixed_y_neg));
  selection_float_to_fixed #(.SHIFT(16), .WIDTH(22)) u_fixed_z_neg (.value(held_candidate.position_z_neg), .fixed(fixed_z_neg));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_cos_pos (.value(held_candidate.cos_phi_pos), .fixed(fixed_cos_pos));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_sin_pos (.value(held_candidate.sin_phi_pos), .fixed(fixed_sin_pos));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_cos_neg (.value(held_candidate.cos_phi_neg), .fixed(fixed_cos_neg));
  selection_float_to_fixed #(.SHIFT(12), .WIDTH(14)) u_fixed_sin_neg (.value(held_candidate.sin_phi_neg), .fixed(fixed_sin_neg));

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
    .enable      (conversion_start),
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
    tan_lambda_pos <= held_candidate.tan_lambda_pos;
    tan_lambda_neg <= held_candidate.tan_lambda_neg;
    inverse_pt_pos <= held_candidate.q_over_pt_pos[15] ? -held_candidate.q_over_pt_pos : held_candidate.q_over_pt_pos;
    inverse_pt_neg <= held_candidate.q_over_pt_neg[15] ? -held_candidate.q_over_pt_neg : held_candidate.q_over_pt_neg;
  end

  // The tag is the record's identity for a candidate and the token's counts
  // for a trailer, with the release delay above them.
  logic [32:0] record_tag;
  logic        tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (slot_pending_trailer) begin
      record_tag <= {slot_pending_delay, held_summary};
    end
    else begin
      record_tag <= {slot_pending_delay, 12'd0, held_candidate.positive_index, held_candidate.negative_index, held_candidate.steps};
    end
  end

  // ==========================================================================
  // Shared units
  // ==========================================================================

  logic               momentum_pos_enable;
  logic signed [16:0] momentum_pos_multiplicand;
  logic signed [16:0] momentum_pos_multiplier;
  logic               momentum_pos_negative;
  logic        [34:0] momentum_pos_result;

  logic               momentum_neg_enable;
  logic signed [16:0] momentum_neg_multiplicand;
  logic signed [16:0] momentum_neg_multiplier;
  logic               momentum_neg_negative;
  logic        [34:0] momentum_neg_result;

  logic               distance_enable;
  logic signed [16:0] distance_operand;
  logic               distance_accumulate;
  logic        [34:0] distance_result;

  logic               norm_pos_enable;
  logic signed [19:0] norm_pos_multiplicand;
  logic signed [19:0] norm_pos_multiplier;
  logic               norm_pos_accumulate;
  logic        [37:0] norm_pos_result;

  logic               norm_neg_enable;
  logic signed [19:0] norm_neg_multiplicand;
  logic signed [19:0] norm_neg_multiplier;
  logic               norm_neg_accumulate;
  logic        [37:0] norm_neg_addend;
  logic        [37:0] norm_neg_result;

  logic               vertex_norm_enable;
  logic signed [19:0] vertex_norm_multiplicand;
  logic signed [19:0] vertex_norm_multiplier;
  logic               vertex_norm_accumulate;
  logic        [37:0] vertex_norm_addend;
  logic        [37:0] vertex_norm_result;

  logic               pointing_enable;
  logic signed [26:0] pointing_multiplicand;
  logic signed [26:0] pointing_multiplier;
  logic               pointing_accumulate;
  logic        [53:0] pointing_addend;
  logic               pointing_carry;
  logic        [53:0] pointing_result;

  logic               radius_enable;
  logic signed [26:0] radius_multiplicand;
  logic signed [26:0] radius_multiplier;
  logic               radius_accumulate;
  logic        [53:0] radius_result;

  logic               mass_enable;
  logic signed [26:0] mass_operand;
  logic        [53:0] mass_addend;
  logic        [53:0] mass_result;

  logic               weight_enable;
  logic signed [37:0] weight_multiplicand;
  logic signed [16:0] weight_multiplier;
  logic               weight_accumulate;
  logic        [61:0] weight_result;

  logic               bound_enable;
  logic signed [37:0] bound_multiplicand;
  logic signed [16:0] bound_multiplier;
  logic               bound_negative;
  logic        [54:0] bound_addend;
  logic        [54:0] bound_result;

  logic               cosine_enable;
  logic signed [37:0] cosine_multiplicand;
  logic signed [16:0] cosine_multiplier;
  logic               cosine_accumulate;
  logic               cosine_long;
  logic        [70:0] cosine_result;

  logic               energy_enable;
  logic        [36:0] energy_weight;
  logic        [36:0] energy_norm;
  logic               energy_proton;
  logic        [37:0] energy_result;

  // values passed between the units, listed with the cycle that writes them
  logic signed [22:0] separation_x;                // 1
  logic signed [22:0] separation_y;
  logic signed [22:0] separation_z;
  logic signed [22:0] position_sum_x;              // 3
  logic signed [22:0] position_sum_y;
  logic signed [22:0] position_sum_z;
  logic signed [22:0] decay_x;                     // 4
  logic signed [22:0] decay_y;
  logic signed [22:0] decay_z;
  logic signed [16:0] momentum_x_pos;              // 4
  logic signed [16:0] momentum_x_neg;
  logic signed [16:0] momentum_y_pos;              // 5
  logic signed [16:0] momentum_y_neg;
  logic        [30:0] scale;                       // 6
  logic signed [18:0] momentum_z_pos;              // 7
  logic signed [18:0] momentum_z_neg;
  logic signed [17:0] total_x;                     // 8
  logic signed [17:0] total_y;
  logic signed [19:0] total_z;
  logic signed [18:0] coarse_x;                    // 8
  logic signed [18:0] coarse_y;
  logic signed [18:0] coarse_z;
  logic        [36:0] norm_pos;                    // 12
  logic        [36:0] norm_neg;
  logic        [36:0] weight;                      // 13
  logic signed [37:0] mixed;                       // 13
  logic        [28:0] momentum_norm;               // 13
  logic        [25:0] vertex_norm;                 // 14
  logic        [26:0] alignment;                   // 15
  logic        [37:0] sum_pos_proton;              // 16 to 19
  logic        [37:0] sum_neg_proton;
  logic        [37:0] sum_pos_pion;
  logic        [37:0] sum_neg_pion;
  logic        [3:0]  mass_shift;                  // 17
  logic        [36:0] weight_late;                 // 17
  logic signed [37:0] mixed_late;                  // 17
  logic        [27:0] product_low;                 // 19
  logic        [29:0] bound_partial;               // 20 to 23
  logic        [28:0] bound_lambda_high;           // 21 to 24
  logic        [28:0] bound_lambda_low;
  logic        [28:0] bound_k0s_high;
  logic        [28:0] bound_k0s_low;
  logic        [53:0] alignment_square;            // 21
  logic        [3:0]  mass_shift_late;             // 21
  logic        [51:0] lambda_energy;               // 22
  logic        [51:0] k0s_energy;                  // 23
  logic        [53:0] delta;                       // 24

  logic        [31:0] dca_square;
  logic        [31:0] radius_min_square;
  logic        [31:0] radius_max_square;
  logic               radius_square_select;

  // momenta of the positive track and the weight W (cycles 1 to 4)
  assign momentum_pos_enable = slot_candidate[1] | slot_candidate[2] | slot_candidate[3] | slot_candidate[4];

  always_comb begin
    momentum_pos_multiplicand = {1'b0, inverse_pt_neg};
    unique case (phase)
      2'd1:    momentum_pos_multiplier = 17'(cos_pos);
      2'd2:    momentum_pos_multiplier = 17'(sin_pos);
      2'd3: begin
        momentum_pos_multiplicand = {1'b0, inverse_pt_pos};
        momentum_pos_multiplier   = {1'b0, inverse_pt_neg};
      end
      default: momentum_pos_multiplier = 17'(tan_lambda_pos);
    endcase
  end

  // The addend 4095 makes the product truncate toward zero in the shift
  // by 12, since the weight factor is never negative.
  selection_mac #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (35)
  ) u_momentum_pos (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (momentum_pos_enable),
    .multiplicand        (momentum_pos_multiplicand),
    .multiplier          (momentum_pos_multiplier),
    .accumulate          (1'b0),
    .accumulate_long     (1'b0),
    .addend              (momentum_pos_negative ? 35'd4095 : 35'd0),
    .addend_carry        (1'b0),
    .multiplier_negative (momentum_pos_negative),
    .result              (momentum_pos_result)
  );

  // momenta of the negative track, and DCA_CUT squared in every fourth cycle
  assign momentum_neg_enable = slot_candidate[1] | slot_candidate[2] | slot_candidate[4] | (phase == 2'd3);

  always_comb begin
    momentum_neg_multiplicand = {1'b0, inverse_pt_pos};
    unique case (phase)
      2'd1:    momentum_neg_multiplier = 17'(cos_neg);
      2'd2:    momentum_neg_multiplier = 17'(sin_neg);
      2'd3: begin
        momentum_neg_multiplicand = {1'b0, settings.dca_cut};
        momentum_neg_multiplier   = {1'b0, settings.dca_cut};
      end
      default: momentum_neg_multiplier = 17'(tan_lambda_neg);
    endcase
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (35)
  ) u_momentum_neg (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (momentum_neg_enable),
    .multiplicand        (momentum_neg_multiplicand),
    .multiplier          (momentum_neg_multiplier),
    .accumulate          (1'b0),
    .accumulate_long     (1'b0),
    .addend              (momentum_neg_negative ? 35'd4095 : 35'd0),
    .addend_carry        (1'b0),
    .multiplier_negative (momentum_neg_negative),
    .result              (momentum_neg_result)
  );

  // D2 (cycles 3 to 5), and one radius limit squared in every fourth cycle
  assign distance_enable = slot_candidate[3] | slot_candidate[4] | slot_candidate[5] | (phase == 2'd2);

  always_comb begin
    distance_accumulate = 1'b1;
    unique case (phase)
      2'd3: begin
        distance_operand    = separation_of(separation_x);
        distance_accumulate = 1'b0;
      end
      2'd0:    distance_operand = separation_of(separation_y);
      2'd1:    distance_operand = separation_of(separation_z);
      default: begin
        distance_operand    = radius_square_select ? {1'b0, settings.radius_max} : {1'b0, settings.radius_min};
        distance_accumulate = 1'b0;
      end
    endcase
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (35)
  ) u_distance (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (distance_enable),
    .multiplicand        (distance_operand),
    .multiplier          (distance_operand),
    .accumulate          (distance_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (distance_result)
  );

  // N of the positive track (cycles 7 to 9), first term of Dp (cycle 6)
  assign norm_pos_enable = slot_candidate[6] | slot_candidate[7] | slot_candidate[8] | slot_candidate[9];

  always_comb begin
    norm_pos_accumulate = 1'b1;
    unique case (phase)
      2'd2: begin
        norm_pos_multiplicand = 20'(momentum_x_pos);
        norm_pos_multiplier   = 20'(momentum_x_neg);
        norm_pos_accumulate   = 1'b0;
      end
      2'd3: begin
        norm_pos_multiplicand = 20'(momentum_x_pos);
        norm_pos_multiplier   = 20'(momentum_x_pos);
        norm_pos_accumulate   = 1'b0;
      end
      2'd0: begin
        norm_pos_multiplicand = 20'(momentum_y_pos);
        norm_pos_multiplier   = 20'(momentum_y_pos);
      end
      default: begin
        norm_pos_multiplicand = 20'(momentum_z_pos);
        norm_pos_multiplier   = 20'(momentum_z_pos);
      end
    endcase
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (20),
    .PRODUCT_WIDTH      (38)
  ) u_norm_pos (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (norm_pos_enable),
    .multiplicand        (norm_pos_multiplicand),
    .multiplier          (norm_pos_multiplier),
    .accumulate          (norm_pos_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (norm_pos_result)
  );

  // N of the negative track (cycles 7 to 9), last term of Dp (cycle 10)
  assign norm_neg_enable = slot_candidate[7] | slot_candidate[8] | slot_candidate[9] | slot_candidate[10];

  always_comb begin
    norm_neg_accumulate = 1'b1;
    unique case (phase)
      2'd3: begin
        norm_neg_multiplicand = 20'(momentum_x_neg);
        norm_neg_multiplier   = 20'(momentum_x_neg);
        norm_neg_accumulate   = 1'b0;
      end
      2'd0: begin
        norm_neg_multiplicand = 20'(momentum_y_neg);
        norm_neg_multiplier   = 20'(momentum_y_neg);
      end
      2'd1: begin
        norm_neg_multiplicand = 20'(momentum_z_neg);
        norm_neg_multiplier   = 20'(momentum_z_neg);
      end
      default: begin
        norm_neg_multiplicand = 20'(momentum_z_pos);
        norm_neg_multiplier   = 20'(momentum_z_neg);
        norm_neg_accumulate   = 1'b0;
      end
    endcase
  end

  // Dp passes through three units, each adding its term to the result of
  // the previous one as soon as it appears.
  assign norm_neg_addend = (phase == 2'd3) ? vertex_norm_result : '0;

  selection_mac #(
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (20),
    .PRODUCT_WIDTH      (38)
  ) u_norm_neg (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (norm_neg_enable),
    .multiplicand        (norm_neg_multiplicand),
    .multiplier          (norm_neg_multiplier),
    .accumulate          (norm_neg_accumulate),
    .accumulate_long     (1'b0),
    .addend              (norm_neg_addend),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (norm_neg_result)
  );

  // Qp . Qp (cycles 9 to 11), middle term of Dp (cycle 8)
  assign vertex_norm_enable = slot_candidate[8] | slot_candidate[9] | slot_candidate[10] | slot_candidate[11];

  always_comb begin
    vertex_norm_accumulate = 1'b1;
    unique case (phase)
      2'd0: begin
        vertex_norm_multiplicand = 20'(momentum_y_pos);
        vertex_norm_multiplier   = 20'(momentum_y_neg);
        vertex_norm_accumulate   = 1'b0;
      end
      2'd1: begin
        vertex_norm_multiplicand = 20'(coarse_x);
        vertex_norm_multiplier   = 20'(coarse_x);
        vertex_norm_accumulate   = 1'b0;
      end
      2'd2: begin
        vertex_norm_multiplicand = 20'(coarse_y);
        vertex_norm_multiplier   = 20'(coarse_y);
      end
      default: begin
        vertex_norm_multiplicand = 20'(coarse_z);
        vertex_norm_multiplier   = 20'(coarse_z);
      end
    endcase
  end

  assign vertex_norm_addend = (phase == 2'd1) ? norm_pos_result : '0;

  selection_mac #(
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (20),
    .PRODUCT_WIDTH      (38)
  ) u_vertex_norm (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (vertex_norm_enable),
    .multiplicand        (vertex_norm_multiplicand),
    .multiplier          (vertex_norm_multiplier),
    .accumulate          (vertex_norm_accumulate),
    .accumulate_long     (1'b0),
    .addend              (vertex_norm_addend),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (vertex_norm_result)
  );

  // P . Qp (cycles 10 to 12), and the anti-Lambda energy product less the
  // Lambda one (cycle 21)
  assign pointing_enable = slot_candidate[10] | slot_candidate[11] | slot_candidate[12] | slot_candidate[21];

  always_comb begin
    pointing_accumulate = 1'b1;
    unique case (phase)
      2'd2: begin
        pointing_multiplicand = 27'(total_x);
        pointing_multiplier   = 27'(coarse_x);
        pointing_accumulate   = 1'b0;
      end
      2'd3: begin
        pointing_multiplicand = 27'(total_y);
        pointing_multiplier   = 27'(coarse_y);
      end
      2'd0: begin
        pointing_multiplicand = 27'(total_z);
        pointing_multiplier   = 27'(coarse_z);
      end
      default: begin
        pointing_multiplicand = energy_of(sum_pos_pion, mass_shift);
        pointing_multiplier   = energy_of(sum_neg_proton, mass_shift);
        pointing_accumulate   = 1'b0;
      end
    endcase
  end

  assign pointing_addend = (phase == 2'd2) ? ~radius_result : '0;
  assign pointing_carry  = (phase == 2'd2);

  selection_mac #(
    .MULTIPLICAND_WIDTH (27),
    .MULTIPLIER_WIDTH   (27),
    .PRODUCT_WIDTH      (54)
  ) u_pointing (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (pointing_enable),
    .multiplicand        (pointing_multiplicand),
    .multiplier          (pointing_multiplier),
    .accumulate          (pointing_accumulate),
    .accumulate_long     (1'b0),
    .addend              (pointing_addend),
    .addend_carry        (pointing_carry),
    .multiplier_negative (),
    .result              (pointing_result)
  );

  // R2 (cycles 5 and 6), and the energy products of Lambda (cycle 19) and
  // K0S (cycle 20)
  assign radius_enable = slot_candidate[5] | slot_candidate[6] | slot_candidate[19] | slot_candidate[20];

  // A vertex coordinate at or beyond 2^20 fails RADIUS_MAX for any setting,
  // so it enters as -2^20, whose square is already out of every window.
  function automatic logic signed [20:0] radius_operand(logic signed [22:0] value);
    if (value[22:20] == 3'b000 || value[22:20] == 3'b111) begin
      return value[20:0];
    end
    return 21'h100000;
  endfunction

  always_comb begin
    radius_accumulate = 1'b0;
    unique case (phase)
      2'd1: begin
        radius_multiplicand = 27'(radius_operand(decay_x));
        radius_multiplier   = 27'(radius_operand(decay_x));
      end
      2'd2: begin
        radius_multiplicand = 27'(radius_operand(decay_y));
        radius_multiplier   = 27'(radius_operand(decay_y));
        radius_accumulate   = 1'b1;
      end
      2'd3: begin
        radius_multiplicand = energy_of(sum_pos_proton, mass_shift);
        radius_multiplier   = energy_of(energy_result, mass_shift);
      end
      default: begin
        radius_multiplicand = energy_of(sum_pos_pion, mass_shift);
        radius_multiplier   = energy_of(sum_neg_pion, mass_shift);
      end
    endcase
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (27),
    .MULTIPLIER_WIDTH   (27),
    .PRODUCT_WIDTH      (54)
  ) u_radius (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (radius_enable),
    .multiplicand        (radius_multiplicand),
    .multiplier          (radius_multiplier),
    .accumulate          (radius_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (radius_result)
  );

  // q^2 less the energy product of its hypothesis (cycles 22 to 25)
  assign mass_enable = slot_candidate[22] | slot_candidate[23] | slot_candidate[24] | slot_candidate[25];

  always_comb begin
    unique case (phase)
      2'd2:    mass_operand = bound_lambda_high[26:0];
      2'd3:    mass_operand = bound_lambda_low[26:0];
      2'd0:    mass_operand = bound_k0s_high[26:0];
      default: mass_operand = bound_k0s_low[26:0];
    endcase
  end

  always_comb begin
    unique case (phase)
      2'd3, 2'd0: mass_addend = ~54'(lambda_energy);
      default:    mass_addend = ~54'(k0s_energy);
    endcase
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (27),
    .MULTIPLIER_WIDTH   (27),
    .PRODUCT_WIDTH      (54)
  ) u_mass (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (mass_enable),
    .multiplicand        (mass_operand),
    .multiplier          (mass_operand),
    .accumulate          (1'b0),
    .accumulate_long     (1'b0),
    .addend              (mass_addend),
    .addend_carry        (1'b1),
    .multiplier_negative (),
    .result              (mass_result)
  );

  // W^2 (cycles 9 and 10) and pp qq (cycles 15 and 16), each as a high
  // and a low partial product of a 17-bit multiplier
  assign weight_enable = slot_candidate[9] | slot_candidate[10] | slot_candidate[15] | slot_candidate[16];

  always_comb begin
    unique case (phase)
      2'd1: begin
        weight_multiplicand = 38'(scale);
        weight_multiplier   = 17'(scale[30:16]);
        weight_accumulate   = 1'b0;
      end
      2'd2: begin
        weight_multiplicand = 38'(scale);
        weight_multiplier   = {1'b0, scale[15:0]};
        weight_accumulate   = 1'b1;
      end
      2'd3: begin
        weight_multiplicand = 38'(momentum_norm);
        weight_multiplier   = 17'(vertex_norm[25:16]);
        weight_accumulate   = 1'b0;
      end
      default: begin
        weight_multiplicand = 38'(momentum_norm);
        weight_multiplier   = {1'b0, vertex_norm[15:0]};
        weight_accumulate   = 1'b1;
      end
    endcase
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
    .operand_enable      (weight_enable),
    .multiplicand        (weight_multiplicand),
    .multiplier          (weight_multiplier),
    .accumulate          (weight_accumulate),
    .accumulate_long     (1'b0),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (weight_result)
  );

  // Dp + K(b) for the four window limits (cycles 17 to 20)
  assign bound_enable = slot_candidate[17] | slot_candidate[18] | slot_candidate[19] | slot_candidate[20];

  always_comb begin
    bound_multiplicand = 38'(weight_late);
    unique case (phase)
      2'd1: begin
        bound_multiplicand = 38'(weight);
        bound_multiplier   = {1'b0, settings.lambda_high} - PROTON_PION;
      end
      2'd2:    bound_multiplier = {1'b0, settings.lambda_low} - PROTON_PION;
      2'd3:    bound_multiplier = {1'b0, settings.k0s_high} - PION_PAIR;
      default: bound_multiplier = {1'b0, settings.k0s_low} - PION_PAIR;
    endcase
  end

  // Dp * 2^15 enters as the addend and the truncation of K toward zero
  // fills the low bits, so the result shifted by 15 is Dp + K(b).
  assign bound_addend = (55'(mixed_late) << 15) | 55'(bound_negative ? TRUNCATE_15 : 15'd0);

  selection_mac #(
    .MULTIPLICAND_WIDTH (38),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (55)
  ) u_bound (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (bound_enable),
    .multiplicand        (bound_multiplicand),
    .multiplier          (bound_multiplier),
    .accumulate          (1'b0),
    .accumulate_long     (1'b0),
    .addend              (bound_addend),
    .addend_carry        (1'b0),
    .multiplier_negative (bound_negative),
    .result              (bound_result)
  );

  // dd^2 (cycles 17 and 18) and POINTING_COS2 pp qq (cycles 19 and 20)
  assign cosine_enable = slot_candidate[17] | slot_candidate[18] | slot_candidate[19] | slot_candidate[20];

  always_comb begin
    cosine_long = 1'b0;
    unique case (phase)
      2'd1: begin
        cosine_multiplicand = 38'(alignment);
        cosine_multiplier   = 17'(alignment[26:16]);
        cosine_accumulate   = 1'b0;
      end
      2'd2: begin
        cosine_multiplicand = 38'(alignment);
        cosine_multiplier   = {1'b0, alignment[15:0]};
        cosine_accumulate   = 1'b1;
      end
      2'd3: begin
        cosine_multiplicand = 38'(weight_result[53:28]);
        cosine_multiplier   = {1'b0, settings.pointing_cos2};
        cosine_accumulate   = 1'b0;
      end
      default: begin
        cosine_multiplicand = 38'(product_low);
        cosine_multiplier   = {1'b0, settings.pointing_cos2};
        cosine_accumulate   = 1'b1;
        cosine_long         = 1'b1;
      end
    endcase
  end

  selection_mac #(
    .MULTIPLICAND_WIDTH (38),
    .MULTIPLIER_WIDTH   (17),
    .PRODUCT_WIDTH      (71),
    .SHIFT_SHORT        (16),
    .SHIFT_LONG         (28)
  ) u_cosine (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .operand_enable      (cosine_enable),
    .multiplicand        (cosine_multiplicand),
    .multiplier          (cosine_multiplier),
    .accumulate          (cosine_accumulate),
    .accumulate_long     (cosine_long),
    .addend              ('0),
    .addend_carry        (1'b0),
    .multiplier_negative (),
    .result              (cosine_result)
  );

  // N + ms(m) of both tracks and both masses (cycles 13 to 16)
  assign energy_enable = slot_candidate[13] | slot_candidate[14] | slot_candidate[15] | slot_candidate[16];

  always_comb begin
    energy_weight = weight;
    unique case (phase)
      2'd1: begin
        energy_weight = weight_result[60:24];
        energy_norm   = norm_pos;
        energy_proton = 1'b1;
      end
      2'd2: begin
        energy_norm   = norm_neg;
        energy_proton = 1'b1;
      end
      2'd3: begin
        energy_norm   = norm_pos;
        energy_proton = 1'b0;
      end
      default: begin
        energy_norm   = norm_neg;
        energy_proton = 1'b0;
      end
    endcase
  end

  selection_energy u_energy (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .operand_enable (energy_enable),
    .weight         (energy_weight),
    .norm           (energy_norm),
    .proton         (energy_proton),
    .energy_sum     (energy_result)
  );

  // ==========================================================================
  // Value registers
  // ==========================================================================

  // A separation beyond 17 bits fails DCA_CUT for any setting, so it enters
  // as -2^16, whose square is already past every limit.
  function automatic logic signed [16:0] separation_of(logic signed [22:0] difference);
    if (difference[22:16] == 7'h00 || difference[22:16] == 7'h7F) begin
      return difference[16:0];
    end
    return 17'h10000;
  endfunction

  // sh of the mass test from the proton sums of both tracks
  function automatic logic [3:0] shift_of(logic [37:0] proton_sums);
    for (int bit_index = 37; bit_index >= 26; bit_index--) begin
      if (proton_sums[bit_index]) begin
        return 4'(bit_index - 25);
      end
    end
    return 4'd0;
  endfunction

  // e = (N + ms(m)) >> sh, below 2^26
  function automatic logic signed [26:0] energy_of(logic [37:0] sum, logic [3:0] shift);
    logic [37:0] shifted;
    shifted = sum >> shift;
    return {1'b0, shifted[25:0]};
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

  logic        separation_clk;
  logic        position_sum_clk;
  logic        cycle_4_clk;
  logic        momentum_y_clk;
  logic        scale_clk;
  logic        cycle_7_clk;
  logic        cycle_8_clk;
  logic        norm_clk;
  logic        cycle_13_clk;
  logic        vertex_norm_clk;
  logic        alignment_clk;
  logic        cycle_16_clk;
  logic        cycle_17_clk;
  logic        cycle_18_clk;
  logic        cycle_19_clk;
  logic        bound_partial_clk;
  logic        cycle_21_clk;
  logic        cycle_22_clk;
  logic        cycle_23_clk;
  logic        cycle_24_clk;
  logic        dca_square_clk;
  logic        radius_square_clk;

  logic        dca_pass;
  logic [12:0] dca_field;
  logic        radius_pass;
  logic [13:0] record_vertex_x;
  logic [13:0] record_vertex_y;
  logic        dot_positive;
  logic        dot_positive_late;
  logic        pointing_pass;
  logic        lambda_high_pass;
  logic        lambda_low_pass;
  logic        anti_high_pass;
  logic        anti_low_pass;
  logic        k0s_high_pass;

  // cycle 1
  clock_gate u_separation_gate (
    .clk         (clk),
    .enable      (slot_candidate[1]),
    .test_enable (test_enable),
    .gated_clk   (separation_clk)
  );

  always_ff @(posedge separation_clk) begin
    separation_x <= 23'(point_x_pos) - 23'(point_x_neg);
    separation_y <= 23'(point_y_pos) - 23'(point_y_neg);
    separation_z <= 23'(point_z_pos) - 23'(point_z_neg);
  end

  // cycle 3
  clock_gate u_position_sum_gate (
    .clk         (clk),
    .enable      (slot_candidate[3]),
    .test_enable (test_enable),
    .gated_clk   (position_sum_clk)
  );

  always_ff @(posedge position_sum_clk) begin
    position_sum_x <= 23'(point_x_pos) + 23'(point_x_neg);
    position_sum_y <= 23'(point_y_pos) + 23'(point_y_neg);
    position_sum_z <= 23'(point_z_pos) + 23'(point_z_neg);
  end

  // cycle 4
  clock_gate u_cycle_4_gate (
    .clk         (clk),
    .enable      (slot_candidate[4]),
    .test_enable (test_enable),
    .gated_clk   (cycle_4_clk)
  );

  always_ff @(posedge cycle_4_clk) begin
    decay_x        <= decay_of(position_sum_x, settings.vertex_x);
    decay_y        <= decay_of(position_sum_y, settings.vertex_y);
    decay_z        <= decay_of(position_sum_z, settings.vertex_z);
    momentum_x_pos <= momentum_pos_result[28:12];
    momentum_x_neg <= momentum_neg_result[28:12];
  end

  // cycle 5
  clock_gate u_momentum_y_gate (
    .clk         (clk),
    .enable      (slot_candidate[5]),
    .test_enable (test_enable),
    .gated_clk   (momentum_y_clk)
  );

  always_ff @(posedge momentum_y_clk) begin
    momentum_y_pos <= momentum_pos_result[28:12];
    momentum_y_neg <= momentum_neg_result[28:12];
  end

  // cycle 6
  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (slot_candidate[6]),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= momentum_pos_result[30:0];
  end

  // cycle 7
  clock_gate u_cycle_7_gate (
    .clk         (clk),
    .enable      (slot_candidate[7]),
    .test_enable (test_enable),
    .gated_clk   (cycle_7_clk)
  );

  always_ff @(posedge cycle_7_clk) begin
    momentum_z_pos <= momentum_pos_result[30:12];
    momentum_z_neg <= momentum_neg_result[30:12];
  end

  // cycle 8
  clock_gate u_cycle_8_gate (
    .clk         (clk),
    .enable      (slot_candidate[8]),
    .test_enable (test_enable),
    .gated_clk   (cycle_8_clk)
  );

  always_ff @(posedge cycle_8_clk) begin
    total_x         <= 18'(momentum_x_pos) + 18'(momentum_x_neg);
    total_y         <= 18'(momentum_y_pos) + 18'(momentum_y_neg);
    total_z         <= 20'(momentum_z_pos) + 20'(momentum_z_neg);
    coarse_x        <= coarse_of(decay_x);
    coarse_y        <= coarse_of(decay_y);
    coarse_z        <= coarse_of(decay_z);
    record_vertex_x <= record_vertex_of(decay_x);
    record_vertex_y <= record_vertex_of(decay_y);
    dca_pass        <= distance_result[33:0] <= 34'(dca_square);
    dca_field       <= (distance_result[33:17] != 17'd0) ? 13'h1FFF : distance_result[16:4];
  end

  // cycle 9
  always_ff @(posedge clk) begin
    if (slot_candidate[9]) begin
      radius_pass <= (radius_result[41:0] >= 42'({radius_min_square, 8'd0}))
                   & (radius_result[41:0] <= 42'({radius_max_square, 8'd0}));
    end
  end

  // cycle 12
  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (slot_candidate[12]),
    .test_enable (test_enable),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_pos <= norm_pos_result[36:0];
    norm_neg <= norm_neg_result[36:0];
  end

  // cycle 13
  clock_gate u_cycle_13_gate (
    .clk         (clk),
    .enable      (slot_candidate[13]),
    .test_enable (test_enable),
    .gated_clk   (cycle_13_clk)
  );

  logic [39:0] momentum_total_norm;

  assign momentum_total_norm = 40'(norm_pos) + 40'(norm_neg) + (40'(signed'(norm_neg_result)) << 1);

  always_ff @(posedge cycle_13_clk) begin
    weight        <= weight_result[60:24];
    mixed         <= norm_neg_result;
    momentum_norm <= momentum_total_norm[38:10];
  end

  // cycle 14
  clock_gate u_vertex_norm_gate (
    .clk         (clk),
    .enable      (slot_candidate[14]),
    .test_enable (test_enable),
    .gated_clk   (vertex_norm_clk)
  );

  always_ff @(posedge vertex_norm_clk) begin
    vertex_norm <= vertex_norm_result[35:10];
  end

  // cycle 15
  clock_gate u_alignment_gate (
    .clk         (clk),
    .enable      (slot_candidate[15]),
    .test_enable (test_enable),
    .gated_clk   (alignment_clk)
  );

  always_ff @(posedge alignment_clk) begin
    alignment    <= pointing_result[36:10];
    dot_positive <= ~pointing_result[45] & (pointing_result != '0);
  end

  // cycles 16 to 19
  clock_gate u_cycle_16_gate (
    .clk         (clk),
    .enable      (slot_candidate[16]),
    .test_enable (test_enable),
    .gated_clk   (cycle_16_clk)
  );

  always_ff @(posedge cycle_16_clk) begin
    sum_pos_proton <= energy_result;
  end

  clock_gate u_cycle_17_gate (
    .clk         (clk),
    .enable      (slot_candidate[17]),
    .test_enable (test_enable),
    .gated_clk   (cycle_17_clk)
  );

  always_ff @(posedge cycle_17_clk) begin
    sum_neg_proton <= energy_result;
    mass_shift     <= shift_of(sum_pos_proton | energy_result);
    weight_late    <= weight;
    mixed_late     <= mixed;
  end

  clock_gate u_cycle_18_gate (
    .clk         (clk),
    .enable      (slot_candidate[18]),
    .test_enable (test_enable),
    .gated_clk   (cycle_18_clk)
  );

  always_ff @(posedge cycle_18_clk) begin
    sum_pos_pion <= energy_result;
  end

  clock_gate u_cycle_19_gate (
    .clk         (clk),
    .enable      (slot_candidate[19]),
    .test_enable (test_enable),
    .gated_clk   (cycle_19_clk)
  );

  always_ff @(posedge cycle_19_clk) begin
    sum_neg_pion      <= energy_result;
    product_low       <= weight_result[27:0];
    dot_positive_late <= dot_positive;
  end

  // cycles 20 to 24
  clock_gate u_bound_partial_gate (
    .clk         (clk),
    .enable      (slot_candidate[20] | slot_candidate[21] | slot_candidate[22] | slot_candidate[23]),
    .test_enable (test_enable),
    .gated_clk   (bound_partial_clk)
  );

  always_ff @(posedge bound_partial_clk) begin
    bound_partial <= bound_shifted(bound_result, phase[1] ? mass_shift_late : mass_shift);
  end

  clock_gate u_cycle_21_gate (
    .clk         (clk),
    .enable      (slot_candidate[21]),
    .test_enable (test_enable),
    .gated_clk   (cycle_21_clk)
  );

  always_ff @(posedge cycle_21_clk) begin
    bound_lambda_high <= bound_of(bound_partial);
    alignment_square  <= cosine_result[53:0];
    mass_shift_late   <= mass_shift;
  end

  clock_gate u_cycle_22_gate (
    .clk         (clk),
    .enable      (slot_candidate[22]),
    .test_enable (test_enable),
    .gated_clk   (cycle_22_clk)
  );

  always_ff @(posedge cycle_22_clk) begin
    bound_lambda_low <= bound_of(bound_partial);
    lambda_energy    <= radius_result[51:0];
  end

  clock_gate u_cycle_23_gate (
    .clk         (clk),
    .enable      (slot_candidate[23]),
    .test_enable (test_enable),
    .gated_clk   (cycle_23_clk)
  );

  always_ff @(posedge cycle_23_clk) begin
    bound_k0s_high <= bound_of(bound_partial);
    k0s_energy     <= radius_result[51:0];
  end

  clock_gate u_cycle_24_gate (
    .clk         (clk),
    .enable      (slot_candidate[24]),
    .test_enable (test_enable),
    .gated_clk   (cycle_24_clk)
  );

  always_ff @(posedge cycle_24_clk) begin
    bound_k0s_low <= bound_of(bound_partial);
    delta         <= pointing_result;
  end

  // window flags
  always_ff @(posedge clk) begin
    if (slot_candidate[23]) begin
      pointing_pass <= dot_positive_late & ({alignment_square, 16'd0} >= cosine_result[69:0]);
    end
    if (slot_candidate[25]) begin
      lambda_high_pass <= high_pass(bound_lambda_high, ~mass_result[53]);
      anti_high_pass   <= high_pass(bound_lambda_high, signed'(mass_result) >= signed'(delta));
    end
    if (slot_candidate[26]) begin
      lambda_low_pass <= low_pass(bound_lambda_low, mass_result[53] | (mass_result == '0));
      anti_low_pass   <= low_pass(bound_lambda_low, signed'(delta) >= signed'(mass_result));
    end
    if (slot_candidate[27]) begin
      k0s_high_pass <= high_pass(bound_k0s_high, ~mass_result[53]);
    end
  end

  // settings squared, refreshed whether or not a slot is in flight
  clock_gate u_dca_square_gate (
    .clk         (clk),
    .enable      (phase == 2'd2),
    .test_enable (test_enable),
    .gated_clk   (dca_square_clk)
  );

  always_ff @(posedge dca_square_clk) begin
    dca_square <= momentum_neg_result[31:0];
  end

  // RADIUS_MIN and RADIUS_MAX share one slot of u_distance and are squared
  // in turn, so each is refreshed every 8 cycles. The working set changes
  // only while no event is inside the engine, far longer before the next
  // candidate than that.
  always_ff @(posedge clk) begin
    if (reset) begin
      radius_square_select <= 1'b0;
    end
    else if (phase == 2'd1) begin
      radius_square_select <= ~radius_square_select;
    end
  end

  clock_gate u_radius_square_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (radius_square_clk)
  );

  always_ff @(posedge radius_square_clk) begin
    if (radius_square_select) begin
      radius_max_square <= distance_result[31:0];
    end
    else begin
      radius_min_square <= distance_result[31:0];
    end
  end

  // ==========================================================================
  // Record fields carried to the decision
  // ==========================================================================

  logic [32:0] record_tag_4;
  logic [32:0] record_tag_8;
  logic [75:0] record_fields_12;
  logic [75:0] record_fields_16;
  logic [75:0] record_fields_20;
  logic [76:0] record_fields_24;
  logic        tag_4_clk;
  logic        tag_8_clk;
  logic        fields_12_clk;
  logic        fields_16_clk;
  logic        fields_20_clk;
  logic        fields_24_clk;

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
    record_fields_24 <= {record_fields_20, pointing_pass};
  end

  // ==========================================================================
  // Decision and release (cycle 28)
  // ==========================================================================

  logic [1:0]  release_delay;
  logic [30:0] release_payload;
  logic [13:0] release_vertex_x;
  logic [13:0] release_vertex_y;
  logic        release_dca_pass;
  logic [12:0] release_dca_field;
  logic        release_radius_pass;
  logic        release_pointing_pass;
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

  assign {release_delay, release_payload, release_vertex_x, release_vertex_y,
          release_dca_pass, release_dca_field, release_radius_pass, release_pointing_pass} = record_fields_24;

  assign decide         = slot_any[DECISION];
  assign decide_trailer = slot_trailer[DECISION];

  assign k0s_pass    = k0s_high_pass & low_pass(bound_k0s_low, mass_result[53] | (mass_result == '0));
  assign lambda_pass = lambda_high_pass & lambda_low_pass;
  assign anti_pass   = anti_high_pass & anti_low_pass;
  assign accepted    = release_dca_pass & release_radius_pass & release_pointing_pass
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

  // release, delayed by the phase of the pulse
  logic [1:0] release_count;
  logic       release_armed;
  logic       release_emit;
  logic       release_reject;
  logic       release_trailer;
  logic       release_set;
  logic       fire_now;
  logic       fire_later;

  assign fire_now   = decide & (release_delay == 2'd0);
  assign fire_later = release_armed & (release_count == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_armed            <= 1'b0;
      release_count            <= 2'd0;
      release_emit             <= 1'b0;
      release_reject           <= 1'b0;
      release_trailer          <= 1'b0;
      release_set              <= 1'b0;
      record_valid             <= 1'b0;
      set_release              <= 1'b0;
      set_release_index        <= 1'b0;
      credit_return_selection  <= 1'b0;
      count_candidate          <= 1'b0;
      count_rejected_selection <= 1'b0;
      count_event              <= 1'b0;
    end
    else begin
      if (decide) begin
        release_armed   <= (release_delay != 2'd0);
        release_count   <= release_delay;
        release_emit    <= accepted & ~decide_trailer;
        release_reject  <= ~accepted & ~decide_trailer;
        release_trailer <= decide_trailer;
        release_set     <= release_payload[30];
      end
      else if (release_armed) begin
        release_armed <= (release_count != 2'd1);
        release_count <= release_count - 2'd1;
      end

      if (fire_now) begin
        record_valid             <= decide_trailer | accepted;
        set_release              <= decide_trailer;
        set_release_index        <= release_payload[30];
        credit_return_selection  <= ~decide_trailer & ~accepted;
        count_candidate          <= ~decide_trailer & accepted;
        count_rejected_selection <= ~decide_trailer & ~accepted;
        count_event              <= decide_trailer;
      end
      else if (fire_later) begin
        record_valid             <= release_trailer | release_emit;
        set_release              <= release_trailer;
        set_release_index        <= release_set;
        credit_return_selection  <= release_reject;
        count_candidate          <= release_emit;
        count_rejected_selection <= release_reject;
        count_event              <= release_trailer;
      end
      else begin
        record_valid             <= 1'b0;
        set_release              <= 1'b0;
        credit_return_selection  <= 1'b0;
        count_candidate          <= 1'b0;
        count_rejected_selection <= 1'b0;
        count_event              <= 1'b0;
      end
    end
  end

endmodule
