// ============================================================================
// newton_lane.sv : modulo-scheduled Gauss-Newton step datapath
// ============================================================================

module newton_lane
  import v0f_pkg::*;
  import step_float_pkg::*;
  import lane_schedule_pkg::*;
#(
  parameter int PHASE = 0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,
  input  logic [23:0]     step_threshold,
  input  logic [23:0]     determinant_floor,

  output logic            admit_window,
  input  logic            admit,
  input  pair_constants_t admit_constants,

  output logic            read_request,
  output logic [7:0]      read_positive_index,
  output logic [7:0]      read_negative_index,
  input  track_fields_t   track_fields,

  output logic            step_issued,
  output logic            writeback,
  output logic            writeback_ended,
  output logic            writeback_record,
  output candidate_t      writeback_candidate,
  output logic            busy
);

  localparam int FAULTS = schedule_faults();

  typedef struct packed {
    logic            valid;
    logic [2:0]      steps;
    logic [23:0]     s1;
    logic [23:0]     s2;
    pair_constants_t pair;
  } context_t;

  function automatic logic [23:0] context_value(context_t stage, value_e value);
    case (value)
      V_S1:     return stage.s1;
      V_S2:     return stage.s2;
      V_KAPPA1: return stage.pair.kappa1;
      V_KAPPA2: return stage.pair.kappa2;
      V_A:      return stage.pair.a;
      V_C:      return stage.pair.c;
      default:  return stage.pair.x;
    endcase
  endfunction

  function automatic logic [23:0] track_value(track_fields_t fields, value_e value);
    case (value)
      V_X01:   return fields.positive.x0;
      V_Y01:   return fields.positive.y0;
      V_Z01:   return fields.positive.z0;
      V_C01:   return fields.positive.c0;
      V_N01:   return fields.positive.n0;
      V_T1:    return fields.positive.t;
      V_X02:   return fields.negative.x0;
      V_Y02:   return fields.negative.y0;
      V_Z02:   return fields.negative.z0;
      V_C02:   return fields.negative.c0;
      V_N02:   return fields.negative.n0;
      default: return fields.negative.t;
    endcase
  endfunction

  // |G(a)| < |G(b)|
  function automatic logic magnitude_below(logic [23:0] a, logic [23:0] b);
    return grid_magnitude(a) < grid_magnitude(b);
  endfunction

  // G(a) < G(b)
  function automatic logic signed_below(logic [23:0] a, logic [23:0] b);
    logic [44:0] magnitude_a;
    logic [44:0] magnitude_b;
    logic        negative_a;
    logic        negative_b;
    magnitude_a = grid_magnitude(a);
    magnitude_b = grid_magnitude(b);
    negative_a  = a[23] & (|magnitude_a);
    negative_b  = b[23] & (|magnitude_b);
    if (negative_a != negative_b) begin
      return negative_a;
    end
    return negative_a ? (magnitude_a > magnitude_b) : (magnitude_a < magnitude_b);
  endfunction

  logic [7:0]                           residue_q;
  context_t [CONTEXTS-1:0]              context_q;
  context_t                             next_context;
  track_fields_t                        track_q;
  logic [RAW_COPIES:1][63:0]            raw_copy_q;
  logic [VALUES-1:0][COPIES-1:0][23:0]  value_bus;
  logic [FUSED_UNITS-1:0][7:0][23:0]    fused_low;
  logic [FUSED_UNITS-1:0][7:0][23:0]    fused_high;
  logic [ADDERS-1:0][7:0][23:0]         adder_sum;
  logic [23:0]                          seed_value;
  logic                                 slot_continues;
  logic                                 ring_enable;
  logic [CONTEXTS-1:0]                  ring_clk;
  logic                                 track_clk;
  logic                                 floor_singular_q;
  logic                                 step_converged_q;
  logic                                 outcome_active_q;
  logic                                 outcome_ended_q;
  logic                                 outcome_record_q;

  // residue of the cycle, one-hot, a step issues in residue 0
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_q <= 8'b1 << PHASE;
    end else begin
      residue_q <= {residue_q[6:0], residue_q[7]};
    end
  end

  // ==========================================================================
  // Context ring
  // ==========================================================================

  // Stage k holds the context whose step is in cycles 8k to 8k+7. The ring
  // turns at the end of residue 7, when stage 4 comes back to stage 0 with
  // its new arc lengths or gives its slot to an admitted pair.
  assign slot_continues = context_q[CONTEXTS-1].valid & ~outcome_ended_q;

  always_comb begin
    next_context       = context_q[CONTEXTS-1];
    next_context.s1    = value_bus[int'(V_S1NEXT)][copy_of(V_S1NEXT, ROTATION)];
    next_context.s2    = value_bus[int'(V_S2NEXT)][copy_of(V_S2NEXT, ROTATION)];
    next_context.steps = context_q[CONTEXTS-1].steps + 3'd1;
    if (!slot_continues) begin
      next_context.valid = admit;
      next_context.steps = '0;
      next_context.s1    = '0;
      next_context.s2    = '0;
      next_context.pair  = admit_constants;
    end
  end

  assign ring_enable = residue_q[ROTATION % INTERVAL] | reset;

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_ring
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_enable),
      .test_enable (test_enable),
      .gated_clk   (ring_clk[k])
    );

    context_t stage_q;
    context_t stage_next;

    if (k == 0) begin : g_first
      assign stage_next = next_context;
    end else begin : g_next
      assign stage_next = context_q[k-1];
    end

    always_ff @(posedge ring_clk[k]) begin
      if (reset) begin
        stage_q.valid <= 1'b0;
      end else begin
        stage_q <= stage_next;
      end
    end

    assign context_q[k] = stage_q;
  end

  assign step_issued         = residue_q[0] & context_q[0].valid;
  assign read_request        = residue_q[READ_CYCLE] & context_q[0].valid;
  assign read_positive_index = context_q[0].pair.positive_index;
  assign read_negative_index = context_q[0].pair.negative_index;
  assign admit_window        = residue_q[ROTATION % INTERVAL - 1] & ~slot_continues;

  always_comb begin
    busy = outcome_active_q;
    for (int k = 0; k < CONTEXTS; k++) begin
      busy = busy | context_q[k].valid;
    end
  end

  // ==========================================================================
  // Track registers
  // ==========================================================================

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (residue_q[load_residue(V_X01)]),
    .test_enable (test_enable),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    track_q       <= track_fields;
    raw_copy_q[1] <= {track_q.tan_lambda_pos, track_q.tan_lambda_neg,
                      track_q.q_over_pt_pos, track_q.q_over_pt_neg};
    for (int c = 2; c <= RAW_COPIES; c++) begin
      raw_copy_q[c] <= raw_copy_q[c-1];
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  for (genvar u = 0; u < FUSED_UNITS; u++) begin : g_fused
    step_fused_unit #(
      .SOURCES       (SOURCES),
      .ACTIVE_LOW    (array_active(u, LOW)),
      .SOURCE_A_LOW  (array_source(u, LOW, 0)),
      .SOURCE_B_LOW  (array_source(u, LOW, 1)),
      .HALF_A_LOW    (array_half(u, LOW, 0)),
      .HALF_B_LOW    (array_half(u, LOW, 1)),
      .NEGATE_LOW    (array_negate(u, LOW)),
      .ACTIVE_HIGH   (array_active(u, HIGH)),
      .SOURCE_A_HIGH (array_source(u, HIGH, 0)),
      .SOURCE_B_HIGH (array_source(u, HIGH, 1)),
      .HALF_A_HIGH   (array_half(u, HIGH, 0)),
      .HALF_B_HIGH   (array_half(u, HIGH, 1)),
      .NEGATE_HIGH   (array_negate(u, HIGH)),
      .FUSED         (fused_residues(u)),
      .KEEP_LOW      (kept_results(u, LOW)),
      .KEEP_HIGH     (kept_results(u, HIGH)),
      .PHASE         (PHASE)
    ) u_fused (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .sources     (value_bus),
      .result_low  (fused_low[u]),
      .result_high (fused_high[u])
    );
  end

  for (genvar u = 0; u < ADDERS; u++) begin : g_adder
    step_adder #(
      .SOURCES  (SOURCES),
      .ACTIVE   (adder_active(u)),
      .SOURCE_A (adder_source(u, 0)),
      .SOURCE_B (adder_source(u, 1)),
      .HALF_B   (adder_half(u)),
      .NEGATE_B (adder_negate(u)),
      .KEEP     (adder_active(u)),
      .PHASE    (PHASE)
    ) u_adder (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .sources     (value_bus),
      .result      (adder_sum[u])
    );
  end

  localparam logic [49:0] SEED_OPERATION = operation(seed_operation());
  localparam value_e      SEED_INPUT     = operand_value(operand_of(SEED_OPERATION, 0));
  localparam int          SEED_COPY      = copy_of(value_e'(SEED_INPUT), start_of(SEED_OPERATION));

  reciprocal_seed #(
    .START (residue_of(SEED_OPERATION)),
    .PHASE (PHASE)
  ) u_seed (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .determinant (value_bus[int'(SEED_INPUT)][SEED_COPY]),
    .seed        (seed_value)
  );

  // ==========================================================================
  // Value bus: every register a select stage can read
  // ==========================================================================

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    localparam value_e VALUE = value_e'(v);

    if (VALUE == V_ONE) begin : g_constant
      assign value_bus[v] = {{(COPIES-1)*24{1'b0}}, STEP_ONE};
    end else if (is_context(VALUE)) begin : g_context
      for (genvar k = 0; k < CONTEXTS; k++) begin : g_stage
        assign value_bus[v][k] = context_value(context_q[k], VALUE);
      end
    end else begin : g_register
      localparam int HOLD = copies_needed(VALUE);
      logic [23:0] register_value;

      if (is_track(VALUE)) begin : g_track
        assign register_value = track_value(track_q, VALUE);
      end else begin : g_result
        localparam logic [49:0] OPERATION = operation(producer(VALUE));
        localparam kind_e       KIND      = kind_of(OPERATION);
        localparam int          UNIT      = unit_of(OPERATION);
        localparam int          RESIDUE   = residue_of(OPERATION);
        if (KIND == ADD) begin : g_adder
          assign register_value = adder_sum[UNIT][RESIDUE];
        end else if (KIND == SEED) begin : g_seed
          assign register_value = seed_value;
        end else if (KIND == MULTIPLY && high_of(OPERATION)) begin : g_high
          assign register_value = fused_high[UNIT][RESIDUE];
        end else begin : g_low
          assign register_value = fused_low[UNIT][RESIDUE];
        end
      end

      assign value_bus[v][0] = register_value;

      // copies load with the register, so copy c holds the value c
      // intervals longer
      if (HOLD > 0) begin : g_hold
        logic               hold_clk;
        logic [HOLD:1][23:0] hold_q;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (residue_q[load_residue(VALUE)]),
          .test_enable (test_enable),
          .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
          hold_q[1] <= register_value;
          for (int c = 2; c <= HOLD; c++) begin
            hold_q[c] <= hold_q[c-1];
          end
        end

        for (genvar c = 1; c < COPIES; c++) begin : g_copy
          if (c <= HOLD) begin : g_used
            assign value_bus[v][c] = hold_q[c];
          end else begin : g_unused
            assign value_bus[v][c] = '0;
          end
        end
      end else begin : g_single
        assign value_bus[v][COPIES-1:1] = '0;
      end
    end
  end

  // ==========================================================================
  // Outcome of a step
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (residue_q[FLOOR_TEST % INTERVAL]) begin
      floor_singular_q <= signed_below(value_bus[int'(V_DET)][copy_of(V_DET, FLOOR_TEST)],
                                       determinant_floor);
    end
    if (residue_q[STEP_TEST % INTERVAL]) begin
      step_converged_q <= magnitude_below(value_bus[int'(V_STEP1)][copy_of(V_STEP1, STEP_TEST)], step_threshold)
                        & magnitude_below(value_bus[int'(V_STEP2)][copy_of(V_STEP2, STEP_TEST)], step_threshold);
    end
  end

  // singular first, then converged, then the sixth step
  always_ff @(posedge clk) begin
    if (reset) begin
      outcome_active_q <= 1'b0;
    end else if (residue_q[OUTCOME % INTERVAL]) begin
      outcome_active_q <= context_q[OUTCOME / INTERVAL].valid;
      outcome_record_q <= ~floor_singular_q & step_converged_q;
      outcome_ended_q  <= floor_singular_q | step_converged_q
                        | (context_q[OUTCOME / INTERVAL].steps == 3'd5);
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  assign writeback        = residue_q[WRITEBACK % INTERVAL] & outcome_active_q;
  assign writeback_ended  = outcome_ended_q;
  assign writeback_record = outcome_record_q;

  always_comb begin
    writeback_candidate.positive_index = context_q[WRITEBACK / INTERVAL].pair.positive_index;
    writeback_candidate.negative_index = context_q[WRITEBACK / INTERVAL].pair.negative_index;
    writeback_candidate.steps          = context_q[WRITEBACK / INTERVAL].steps + 3'd1;
    writeback_candidate.position_x_pos = value_bus[int'(V_PX1)][copy_of(V_PX1, WRITEBACK)];
    writeback_candidate.position_y_pos = value_bus[int'(V_PY1)][copy_of(V_PY1, WRITEBACK)];
    writeback_candidate.position_z_pos = value_bus[int'(V_PZ1)][copy_of(V_PZ1, WRITEBACK)];
    writeback_candidate.cos_phi_pos    = value_bus[int'(V_CS1)][copy_of(V_CS1, WRITEBACK)];
    writeback_candidate.sin_phi_pos    = value_bus[int'(V_SN1)][copy_of(V_SN1, WRITEBACK)];
    writeback_candidate.position_x_neg = value_bus[int'(V_PX2)][copy_of(V_PX2, WRITEBACK)];
    writeback_candidate.position_y_neg = value_bus[int'(V_PY2)][copy_of(V_PY2, WRITEBACK)];
    writeback_candidate.position_z_neg = value_bus[int'(V_PZ2)][copy_of(V_PZ2, WRITEBACK)];
    writeback_candidate.cos_phi_neg    = value_bus[int'(V_CS2)][copy_of(V_CS2, WRITEBACK)];
    writeback_candidate.sin_phi_neg    = value_bus[int'(V_SN2)][copy_of(V_SN2, WRITEBACK)];
    {writeback_candidate.tan_lambda_pos, writeback_candidate.tan_lambda_neg,
     writeback_candidate.q_over_pt_pos, writeback_candidate.q_over_pt_neg} = raw_copy_q[RAW_COPIES];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // the reservation table is checked as soon as the lane is elaborated
  always_comb begin
    assert (FAULTS == 0);
  end

  // Scan loads the gated registers with whatever their inputs hold, so the
  // properties rest from a rise of test_enable until the next reset.
`ifndef SYNTHESIS
  logic scan_seen;

  always_ff @(posedge clk) begin
    scan_seen <= ~reset & (scan_seen | test_enable);
  end

  // every step writes back exactly WRITEBACK cycles after its issue
  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    writeback == $past(step_issued && !reset, WRITEBACK));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    !admit || $past(admit_window));
`endif

endmodule
