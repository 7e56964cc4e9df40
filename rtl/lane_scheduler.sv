// ============================================================================
// lane_scheduler.sv : pair staging, admission, credits and event order
// ============================================================================

module lane_scheduler
  import v0f_pkg::*;
  import step_float_pkg::*;
  import lane_schedule_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  settings_t             settings,

  input  logic                  pair_pop_valid,
  input  logic [31:0]           pair_pop_data,
  output logic                  pair_pop_ready,

  output logic [3:0]            track_read_enable,
  output logic [7:0]            track_read_address_pos,
  output logic [7:0]            track_read_address_neg,
  input  logic [3:0][127:0]     track_read_data,

  output logic                  candidate_valid,
  output candidate_t            candidate,
  output logic                  event_end_valid,
  output event_summary_t        event_end_summary,

  input  logic                  credit_return_selection,
  input  logic                  credit_return_writer,

  output logic                  count_step,
  output logic                  count_rejected_lane
);

  localparam int          RESULT_CREDITS = 256;
  localparam int          LANE_OFFSET    = INTERVAL / 2;
  localparam logic [7:0]  LANE_READS     = lane_reads();

  // Staged entries, which also bound the pairs in the constants unit. At two
  // lanes a staged pair waits up to 5 cycles for its slot, so a third entry
  // keeps the constants unit starting every 5 cycles.
  localparam int          STAGED         = LANES + 1;
  localparam int          STAGED_BITS    = $clog2(STAGED);

  // residues, in lane 0's count, in which a lane reads the track banks
  function automatic logic [7:0] lane_reads();
    lane_reads = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reads[(READ_CYCLE + lane * LANE_OFFSET) % INTERVAL] = 1'b1;
    end
  endfunction

  // float form of a track word's fields, exact for every value
  function automatic logic [23:0] fixed_float(logic [19:0] value, int shift);
    logic [20:0] magnitude;
    magnitude = value[19] ? 21'(-$signed(value)) : {1'b0, value};
    return normalize_term(value[19], 45'(magnitude) << shift);
  endfunction

  function automatic helix_fields_t helix_fields(logic [127:0] word);
    helix_fields_t fields;
    fields.x0 = fixed_float(word[19:0], 16);
    fields.y0 = fixed_float(word[39:20], 16);
    fields.z0 = fixed_float(word[59:40], 16);
    fields.c0 = fixed_float({{4{word[75]}}, word[75:60]}, 9);
    fields.n0 = fixed_float({{4{word[91]}}, word[91:76]}, 9);
    fields.t  = fixed_float({{4{word[107]}}, word[107:92]}, 12);
    return fields;
  endfunction

  logic [7:0]              residue_q;

  logic                    fetch_valid_q;
  logic                    pop;
  logic                    fetch_read;
  logic                    fetch_capture;
  logic [2:0]              fetch_wait_q;
  logic                    event_set_q;
  logic [7:0]              fetch_positive_index_q;
  logic [7:0]              fetch_negative_index_q;
  logic                    held_valid_q;
  logic [7:0]              held_positive_index_q;
  logic [7:0]              held_negative_index_q;
  logic [15:0]             fetch_q_pos_q;
  logic [15:0]             fetch_q_neg_q;
  logic [15:0]             fetch_t_pos_q;
  logic [15:0]             fetch_t_neg_q;
  logic                    token_pending_q;
  event_summary_t          token_q;

  logic                    constants_start;
  logic                    constants_started_q;
  logic                    constants_room;
  logic                    constants_ready;
  logic                    constants_done;
  logic [1:0]              constants_flight_q;
  logic [1:0][7:0]         flight_positive_index_q;
  logic [1:0][7:0]         flight_negative_index_q;
  logic                    flight_tail_q;
  logic                    flight_head_q;
  logic [23:0]             kappa1;
  logic [23:0]             kappa2;
  logic [23:0]             pair_a;
  logic [23:0]             pair_c;
  logic [23:0]             pair_x;

  pair_constants_t [STAGED-1:0] staged_q;
  logic [STAGED_BITS-1:0]  staged_head_q;
  logic [STAGED_BITS-1:0]  staged_tail_q;
  logic [1:0]              staged_count_q;
  logic                    staged_pop;

  logic [127:0]            word_pos;
  logic [127:0]            word_neg;
  track_fields_t           track_fields;

  logic [LANES-1:0]        lane_admit_window;
  logic [LANES-1:0]        lane_admit_q;
  logic [LANES-1:0]        lane_read_request;
  logic [LANES-1:0][7:0]   lane_read_positive;
  logic [LANES-1:0][7:0]   lane_read_negative;
  logic [LANES-1:0]        lane_step_issued;
  logic [LANES-1:0]        lane_writeback;
  logic [LANES-1:0]        lane_ended;
  logic [LANES-1:0]        lane_record;
  candidate_t [LANES-1:0]  lane_candidate;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_decision;
  logic [LANES-1:0]        lane_rejected;
  logic [LANES-1:0]        lane_accepted;

  logic [8:0]              credit_q;
  logic                    credit_available;
  logic                    credit_take;
  logic [1:0]              credit_return;
  logic                    engine_idle;
  logic [1:0]              pulse_history_q;
  logic                    pulses_quiet;
  logic                    event_end;
  logic                    event_end_valid_q;
  event_summary_t          event_end_summary_q;
  logic                    candidate_valid_q;
  candidate_t              candidate_q;
  logic                    candidate_clk;
  logic                    count_step_q;
  logic                    count_rejected_lane_q;

  // residue of the cycle in lane 0, one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_q <= 8'b1;
    end else begin
      residue_q <= {residue_q[6:0], residue_q[7]};
    end
  end

  // ==========================================================================
  // Fetch: pop the pair FIFO and read both track words
  // ==========================================================================

  // A popped pair holds the read address until its words are captured, and
  // the next pair is popped in that cycle. The captured fields wait in the
  // held stage for the constants unit.
  assign pair_pop_ready = (!fetch_valid_q || fetch_capture) && !token_pending_q;
  assign pop            = pair_pop_valid & pair_pop_ready;
  assign fetch_capture  = fetch_wait_q[2];

  // The words are read as soon as the held pair is sure to start within
  // the three cycles of the read, so a lane's read residue delays no start.
  assign fetch_read = fetch_valid_q && fetch_wait_q == '0 && !(|(residue_q & LANE_READS))
                   && (!held_valid_q || (constants_room && !constants_started_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid_q   <= 1'b0;
      fetch_wait_q    <= '0;
      held_valid_q    <= 1'b0;
      token_pending_q <= 1'b0;
    end else begin
      fetch_wait_q <= {fetch_wait_q[1:0], fetch_read};
      if (pop) begin
        fetch_valid_q <= !pair_pop_data[31];
      end else if (fetch_capture) begin
        fetch_valid_q <= 1'b0;
      end
      if (fetch_capture) begin
        held_valid_q <= 1'b1;
      end else if (constants_start) begin
        held_valid_q <= 1'b0;
      end
      if (pop && pair_pop_data[31]) begin
        token_pending_q <= 1'b1;
      end
      if (event_end) begin
        token_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && pair_pop_data[31]) begin
      token_q <= event_summary_t'(pair_pop_data[30:0]);
    end
    if (pop && !pair_pop_data[31]) begin
      event_set_q            <= pair_pop_data[30];
      fetch_positive_index_q <= pair_pop_data[15:8];
      fetch_negative_index_q <= pair_pop_data[7:0];
    end
    if (fetch_capture) begin
      held_positive_index_q <= fetch_positive_index_q;
      held_negative_index_q <= fetch_negative_index_q;
      fetch_q_pos_q         <= word_pos[123:108];
      fetch_q_neg_q         <= word_neg[123:108];
      fetch_t_pos_q         <= word_pos[107:92];
      fetch_t_neg_q         <= word_neg[107:92];
    end
  end

  // ==========================================================================
  // Track banks
  // ==========================================================================

  // Lanes read in their own residues, which the fetch leaves free, so at
  // most one read is requested in a cycle.
  always_comb begin
    logic read;
    read                   = fetch_read;
    track_read_address_pos = fetch_positive_index_q;
    track_read_address_neg = fetch_negative_index_q;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_read_request[lane]) begin
        read                   = 1'b1;
        track_read_address_pos = lane_read_positive[lane];
        track_read_address_neg = lane_read_negative[lane];
      end
    end
    track_read_enable = read ? (event_set_q ? 4'b1100 : 4'b0011) : 4'b0000;
  end

  assign word_pos = track_read_data[{event_set_q, 1'b0}];
  assign word_neg = track_read_data[{event_set_q, 1'b1}];

  assign track_fields.positive       = helix_fields(word_pos);
  assign track_fields.negative       = helix_fields(word_neg);
  assign track_fields.tan_lambda_pos = word_pos[107:92];
  assign track_fields.tan_lambda_neg = word_neg[107:92];
  assign track_fields.q_over_pt_pos  = word_pos[123:108];
  assign track_fields.q_over_pt_neg  = word_neg[123:108];

  // ==========================================================================
  // Pair constants and the staged pairs
  // ==========================================================================

  // A computation starts only when its result will find a free staged
  // entry. Two can be in flight, five cycles apart.
  assign constants_room  = 3'(staged_count_q) + 3'(constants_flight_q) < 3'(STAGED);
  assign constants_start = held_valid_q && constants_ready && constants_room;

  pair_constants u_constants (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .curvature_scale (settings.curvature_scale),
    .start           (constants_start),
    .q_over_pt_pos   (fetch_q_pos_q),
    .q_over_pt_neg   (fetch_q_neg_q),
    .tan_lambda_pos  (fetch_t_pos_q),
    .tan_lambda_neg  (fetch_t_neg_q),
    .ready           (constants_ready),
    .done            (constants_done),
    .kappa1          (kappa1),
    .kappa2          (kappa2),
    .a               (pair_a),
    .c               (pair_c),
    .x               (pair_x)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      constants_started_q <= 1'b0;
      constants_flight_q  <= '0;
      flight_tail_q       <= 1'b0;
      flight_head_q       <= 1'b0;
    end else begin
      constants_started_q <= constants_start;
      constants_flight_q <= constants_flight_q + 2'(constants_start) - 2'(constants_done);
      flight_tail_q      <= flight_tail_q ^ constants_start;
      flight_head_q      <= flight_head_q ^ constants_done;
    end
  end

  always_ff @(posedge clk) begin
    if (constants_start) begin
      flight_positive_index_q[flight_tail_q] <= held_positive_index_q;
      flight_negative_index_q[flight_tail_q] <= held_negative_index_q;
    end
  end

  assign staged_pop = |lane_admit_q;

  function automatic logic [STAGED_BITS-1:0] staged_next(logic [STAGED_BITS-1:0] index);
    return (int'(index) == STAGED - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_head_q  <= '0;
      staged_tail_q  <= '0;
      staged_count_q <= '0;
    end else begin
      if (staged_pop) begin
        staged_head_q <= staged_next(staged_head_q);
      end
      if (constants_done) begin
        staged_tail_q <= staged_next(staged_tail_q);
      end
      staged_count_q <= staged_count_q + 2'(constants_done) - 2'(staged_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (constants_done) begin
      staged_q[staged_tail_q] <= {flight_positive_index_q[flight_head_q],
                                  flight_negative_index_q[flight_head_q],
                                  kappa1, kappa2, pair_a, pair_c, pair_x};
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // A lane offers its next slot in residue 6, the pair is admitted in
  // residue 7 if a staged pair and a credit are there. Lane 1 runs four
  // cycles behind lane 0, so no two lanes decide in one cycle.
  assign lane_decision = lane_admit_window
                       & {LANES{staged_count_q != 2'd0 && credit_available && !(|lane_admit_q)}};

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_admit_q <= '0;
    end else begin
      lane_admit_q <= lane_decision;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    newton_lane #(
      .PHASE (lane * LANE_OFFSET)
    ) u_lane (
      .clk                 (clk),
      .reset               (reset),
      .test_enable         (test_enable),
      .step_threshold      (settings.step_threshold),
      .determinant_floor   (settings.determinant_floor),
      .admit_window        (lane_admit_window[lane]),
      .admit               (lane_admit_q[lane]),
      .admit_constants     (staged_q[staged_head_q]),
      .read_request        (lane_read_request[lane]),
      .read_positive_index (lane_read_positive[lane]),
      .read_negative_index (lane_read_negative[lane]),
      .track_fields        (track_fields),
      .step_issued         (lane_step_issued[lane]),
      .writeback           (lane_writeback[lane]),
      .writeback_ended     (lane_ended[lane]),
      .writeback_record    (lane_record[lane]),
      .writeback_candidate (lane_candidate[lane]),
      .busy                (lane_busy[lane])
    );
  end

  assign lane_accepted = lane_writeback & lane_record;
  assign lane_rejected = lane_writeback & lane_ended & ~lane_record;

  // ==========================================================================
  // Result credits
  // ==========================================================================

  assign credit_available = credit_q != 9'd0;
  assign credit_take      = (|lane_decision) | event_end;
  assign credit_return    = 2'(|lane_rejected) + 2'(credit_return_selection)
                          + 2'(credit_return_writer);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 9'(RESULT_CREDITS);
    end else begin
      credit_q <= credit_q - 9'(credit_take) + 9'(credit_return);
    end
  end

  // ==========================================================================
  // Event end
  // ==========================================================================

  // The token waits until every pair of its event has left the lanes, and
  // the end pulse waits three quiet cycles, so that it comes four cycles
  // after the last candidate or the end of an event without pairs.
  assign engine_idle  = !fetch_valid_q && fetch_wait_q == '0 && !held_valid_q
                     && constants_flight_q == 2'd0 && staged_count_q == 2'd0
                     && !(|lane_admit_q) && !(|lane_busy);
  assign pulses_quiet = !candidate_valid_q && !event_end_valid_q && pulse_history_q == 2'b00;
  assign event_end    = token_pending_q && engine_idle && credit_available && pulses_quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_end_valid_q <= 1'b0;
      pulse_history_q   <= '0;
    end else begin
      event_end_valid_q <= event_end;
      pulse_history_q   <= {pulse_history_q[0], candidate_valid_q | event_end_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (event_end) begin
      event_end_summary_q <= token_q;
    end
  end

  // ==========================================================================
  // Candidates and counts
  // ==========================================================================

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (|lane_accepted),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accepted[lane]) begin
        candidate_q <= lane_candidate[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid_q     <= 1'b0;
      count_step_q          <= 1'b0;
      count_rejected_lane_q <= 1'b0;
    end else begin
      candidate_valid_q     <= |lane_accepted;
      count_step_q          <= |lane_step_issued;
      count_rejected_lane_q <= |lane_rejected;
    end
  end

  assign candidate_valid     = candidate_valid_q;
  assign candidate           = candidate_q;
  assign event_end_valid     = event_end_valid_q;
  assign event_end_summary   = event_end_summary_q;
  assign count_step          = count_step_q;
  assign count_rejected_lane = count_rejected_lane_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Scan loads the gated registers with whatever their inputs hold, so the
  // properties rest from a rise of test_enable until the next reset.
`ifndef SYNTHESIS
  logic scan_seen;

  always_ff @(posedge clk) begin
    scan_seen <= ~reset & (scan_seen | test_enable);
  end

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    !(lane_read_request != '0 && fetch_read));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    !event_end_valid || (!$past(candidate_valid || event_end_valid, 1)
                      && !$past(candidate_valid || event_end_valid, 2)
                      && !$past(candidate_valid || event_end_valid, 3)));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    !constants_done || staged_count_q < 2'(STAGED));

  assert property (@(posedge clk) disable iff (reset || scan_seen || test_enable)
    !fetch_capture || !held_valid_q || constants_start);
`endif

endmodule
