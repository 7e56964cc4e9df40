// ============================================================================
// pair_generator.sv : opposite-charge walk and circle separation test
// ============================================================================

module pair_generator
  import v0f_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  settings_t        settings,

  input  logic             event_valid,
  input  event_summary_t   event_summary,
  output logic             event_ready,

  output logic [3:0]       circle_read_enable,
  output logic [7:0]       circle_read_address_pos,
  output logic [7:0]       circle_read_address_neg,
  input  logic [3:0][63:0] circle_read_data,

  output logic             pair_push_valid,
  output logic [31:0]      pair_push_data,
  input  logic             pair_push_ready,

  output logic             count_pair
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WALK,
    PHASE_DRAIN
  } phase_t;

  typedef struct packed {
    logic [7:0] positive;
    logic [7:0] negative;
  } combination_t;

  // The pipeline moves only while the push queue has room. A stall freezes
  // the compare stages and drops the reads in flight, whose data the bank
  // ports cannot hold, and the walk restarts from the oldest of them.
  logic         advance;
  logic         enqueue;
  logic [31:0]  enqueue_word;
  logic [1:0]   queue_count_q;

  // a full queue holds two words
  assign advance = ~queue_count_q[1];

  // ==========================================================================
  // Event and walk
  // ==========================================================================

  phase_t         phase_q;
  event_summary_t summary_q;
  combination_t   walk_q;
  logic           reload_positive_q;
  logic           take_event;
  logic           issue;
  logic           row_end;
  logic           walk_end;
  logic           empty_event;
  logic           pipeline_empty;
  logic           push_token;
  logic           rewind;
  combination_t   rewind_combination;
  combination_t   walk_next;
  logic           walk_load;
  logic           summary_clk;
  logic           walk_clk;

  // reads in flight, the third one aligned with its data
  logic           flight_valid_q [3];
  combination_t   flight_q       [3];
  logic           flight_clk;

  assign event_ready = phase_q == PHASE_IDLE;
  assign take_event  = event_valid & event_ready;
  assign empty_event = (event_summary.positive_tracks == 9'd0)
                     | (event_summary.negative_tracks == 9'd0);

  assign issue    = (phase_q == PHASE_WALK) & advance;
  assign row_end  = 9'(walk_q.negative) + 9'd1 == summary_q.negative_tracks;
  assign walk_end = row_end & (9'(walk_q.positive) + 9'd1 == summary_q.positive_tracks);

  assign rewind = ~advance & (flight_valid_q[0] | flight_valid_q[1] | flight_valid_q[2]);

  always_comb begin
    if (flight_valid_q[2]) begin
      rewind_combination = flight_q[2];
    end else if (flight_valid_q[1]) begin
      rewind_combination = flight_q[1];
    end else begin
      rewind_combination = flight_q[0];
    end
  end

  always_comb begin
    walk_next = walk_q;
    if (take_event) begin
      walk_next = '0;
    end else if (rewind) begin
      walk_next = rewind_combination;
    end else if (row_end) begin
      walk_next.positive = walk_q.positive + 8'd1;
      walk_next.negative = 8'd0;
    end else begin
      walk_next.negative = walk_q.negative + 8'd1;
    end
  end

  assign walk_load = take_event | rewind | (issue & ~walk_end);

  clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (take_event),
    .test_enable (test_enable),
    .gated_clk   (summary_clk)
  );

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_q <= event_summary;
  end

  always_ff @(posedge walk_clk) begin
    walk_q <= walk_next;
  end

  // The positive circle is read at the start of each row and then held by
  // its bank port, so a restart of the walk must read it again.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q           <= PHASE_IDLE;
      reload_positive_q <= 1'b0;
    end else begin
      if (take_event & empty_event) begin
        phase_q <= PHASE_DRAIN;
      end else if (take_event) begin
        phase_q <= PHASE_WALK;
      end else if (rewind) begin
        phase_q <= PHASE_WALK;
      end else if (issue & walk_end) begin
        phase_q <= PHASE_DRAIN;
      end else if (push_token) begin
        phase_q <= PHASE_IDLE;
      end
      if (take_event | ~advance) begin
        reload_positive_q <= 1'b1;
      end else if (issue) begin
        reload_positive_q <= 1'b0;
      end
    end
  end

  always_comb begin
    circle_read_enable = 4'b0000;
    circle_read_enable[{summary_q.bank_set, 1'b0}] = issue & (reload_positive_q | (walk_q.negative == 8'd0));
    circle_read_enable[{summary_q.bank_set, 1'b1}] = issue;
  end

  assign circle_read_address_pos = walk_q.positive;
  assign circle_read_address_neg = walk_q.negative;

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid_q[0] <= 1'b0;
      flight_valid_q[1] <= 1'b0;
      flight_valid_q[2] <= 1'b0;
    end else begin
      flight_valid_q[0] <= issue;
      flight_valid_q[1] <= advance & flight_valid_q[0];
      flight_valid_q[2] <= advance & flight_valid_q[1];
    end
  end

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (issue | (advance & (flight_valid_q[0] | flight_valid_q[1]))),
    .test_enable (test_enable),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_q[0] <= walk_q;
    flight_q[1] <= flight_q[0];
    flight_q[2] <= flight_q[1];
  end

  // ==========================================================================
  // Circle select
  // ==========================================================================

  // The read data comes from capture registers next to the macros, so the
  // bank select and the long routes get a stage of their own. The cut joins
  // the positive radius here, so that every radius term of the next stage
  // is a single addition.
  logic [63:0] circle_positive;
  logic [63:0] circle_negative;
  logic [19:0] radius_positive;
  logic [19:0] radius_negative;

  assign circle_positive = circle_read_data[{summary_q.bank_set, 1'b0}];
  assign circle_negative = circle_read_data[{summary_q.bank_set, 1'b1}];
  assign radius_positive = circle_positive[63:44];
  assign radius_negative = circle_negative[63:44];

  // The cut changes only while no event is inside, so a local copy one cycle
  // late is exact and keeps the long route out of the first stage.
  logic [15:0] pair_cut_q;

  always_ff @(posedge clk) begin
    pair_cut_q <= settings.pair_cut;
  end

  logic         select_valid_q;
  combination_t select_combination_q;
  logic [21:0]  select_center_x_positive_q;
  logic [21:0]  select_center_y_positive_q;
  logic [21:0]  select_center_x_negative_q;
  logic [21:0]  select_center_y_negative_q;
  logic [20:0]  select_radius_above_q;
  logic [21:0]  select_radius_below_q;
  logic [19:0]  select_radius_negative_q;
  logic         select_saturated_q;
  logic         select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (advance & flight_valid_q[2]),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid_q <= 1'b0;
    end else if (advance) begin
      select_valid_q <= flight_valid_q[2];
    end
  end

  always_ff @(posedge select_clk) begin
    select_combination_q       <= flight_q[2];
    select_center_x_positive_q <= circle_positive[21:0];
    select_center_y_positive_q <= circle_positive[43:22];
    select_center_x_negative_q <= circle_negative[21:0];
    select_center_y_negative_q <= circle_negative[43:22];
    select_radius_above_q      <= 21'(radius_positive) + 21'(pair_cut_q);
    select_radius_below_q      <= 22'(radius_positive) - 22'(pair_cut_q);
    select_radius_negative_q   <= radius_negative;
    select_saturated_q         <= (&radius_positive) | (&radius_negative);
  end

  // ==========================================================================
  // Separation terms
  // ==========================================================================

  logic [22:0]  delta_x_forward;
  logic [22:0]  delta_x_backward;
  logic [22:0]  delta_y_forward;
  logic [22:0]  delta_y_backward;
  logic [21:0]  radius_excess_forward;
  logic [21:0]  radius_excess_backward;
  logic [19:0]  radius_difference;

  // Both differences are formed and the positive one kept, which is shorter
  // than a difference followed by a negation.
  assign delta_x_forward  = 23'(signed'(select_center_x_positive_q)) - 23'(signed'(select_center_x_negative_q));
  assign delta_x_backward = 23'(signed'(select_center_x_negative_q)) - 23'(signed'(select_center_x_positive_q));
  assign delta_y_forward  = 23'(signed'(select_center_y_positive_q)) - 23'(signed'(select_center_y_negative_q));
  assign delta_y_backward = 23'(signed'(select_center_y_negative_q)) - 23'(signed'(select_center_y_positive_q));

  // |r(i) - r(j)| - cut is the larger of the two excesses. At most one is
  // above zero, and both are zero when they meet. A difference at or below
  // zero passes, and it is kept as zero so that its test holds.
  assign radius_excess_forward  = select_radius_below_q - 22'(select_radius_negative_q);
  assign radius_excess_backward = 22'(select_radius_negative_q) - 22'(select_radius_above_q);
  assign radius_difference      = (radius_excess_forward[19:0] & {20{~radius_excess_forward[21]}})
                                | (radius_excess_backward[19:0] & {20{~radius_excess_backward[21]}});

  logic         term_valid_q;
  combination_t term_combination_q;
  logic [21:0]  term_delta_x_q;
  logic [21:0]  term_delta_y_q;
  logic [21:0]  term_sum_q;
  logic [19:0]  term_difference_q;
  logic         term_saturated_q;
  logic         term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (advance & select_valid_q),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid_q <= 1'b0;
    end else if (advance) begin
      term_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge term_clk) begin
    term_combination_q <= select_combination_q;
    term_delta_x_q     <= delta_x_forward[22] ? delta_x_backward[21:0] : delta_x_forward[21:0];
    term_delta_y_q     <= delta_y_forward[22] ? delta_y_backward[21:0] : delta_y_forward[21:0];
    term_sum_q         <= 22'(select_radius_above_q) + 22'(select_radius_negative_q);
    term_difference_q  <= radius_difference;
    term_saturated_q   <= select_saturated_q;
  end

  // ==========================================================================
  // Squares
  // ==========================================================================

  // Each square is reduced to sum and carry from its folded partial products,
  // x^2 = sum of x_i 2^2i + sum over i < j of x_i x_j 2^(i+j+1).
  function automatic logic [21:0][43:0] square_rows(input logic [21:0] value);
    logic [21:0][43:0] rows;
    for (int i = 0; i < 22; i++) begin
      rows[i] = value[i] ? ((44'(value) >> (i + 1)) << (2 * i + 2)) | (44'd1 << (2 * i)) : 44'd0;
    end
    return rows;
  endfunction

  logic [43:0] delta_x_square_sum;
  logic [43:0] delta_x_square_carry;
  logic [43:0] delta_y_square_sum;
  logic [43:0] delta_y_square_carry;
  logic [43:0] sum_square_sum;
  logic [43:0] sum_square_carry;
  logic [43:0] difference_square_sum;
  logic [43:0] difference_square_carry;

  carry_save_tree #(
    .ROWS  (22),
    .WIDTH (44)
  ) u_delta_x_tree (
    .rows  (square_rows(term_delta_x_q)),
    .sum   (delta_x_square_sum),
    .carry (delta_x_square_carry)
  );

  carry_save_tree #(
    .ROWS  (22),
    .WIDTH (44)
  ) u_delta_y_tree (
    .rows  (square_rows(term_delta_y_q)),
    .sum   (delta_y_square_sum),
    .carry (delta_y_square_carry)
  );

  carry_save_tree #(
    .ROWS  (22),
    .WIDTH (44)
  ) u_sum_tree (
    .rows  (square_rows(term_sum_q)),
    .sum   (sum_square_sum),
    .carry (sum_square_carry)
  );

  carry_save_tree #(
    .ROWS  (22),
    .WIDTH (44)
  ) u_difference_tree (
    .rows  (square_rows(22'(term_difference_q))),
    .sum   (difference_square_sum),
    .carry (difference_square_carry)
  );

  logic         square_valid_q;
  combination_t square_combination_q;
  logic         square_saturated_q;
  logic [43:0]  square_delta_x_sum_q;
  logic [43:0]  square_delta_x_carry_q;
  logic [43:0]  square_delta_y_sum_q;
  logic [43:0]  square_delta_y_carry_q;
  logic [43:0]  square_sum_sum_q;
  logic [43:0]  square_sum_carry_q;
  logic [39:0]  square_difference_sum_q;
  logic [39:0]  square_difference_carry_q;
  logic         square_clk;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (advance & term_valid_q),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid_q <= 1'b0;
    end else if (advance) begin
      square_valid_q <= term_valid_q;
    end
  end

  // A tree of non-negative rows never carries past the width of its total,
  // so the difference square fits its low 40 bits.
  always_ff @(posedge square_clk) begin
    square_combination_q      <= term_combination_q;
    square_saturated_q        <= term_saturated_q;
    square_delta_x_sum_q      <= delta_x_square_sum;
    square_delta_x_carry_q    <= delta_x_square_carry;
    square_delta_y_sum_q      <= delta_y_square_sum;
    square_delta_y_carry_q    <= delta_y_square_carry;
    square_sum_sum_q          <= sum_square_sum;
    square_sum_carry_q        <= sum_square_carry;
    square_difference_sum_q   <= difference_square_sum[39:0];
    square_difference_carry_q <= difference_square_carry[39:0];
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A pair survives when sum^2 - d2 and d2 - dif^2 are both at or above zero.
  // Subtracted rows enter inverted, and the ones that complete their
  // negation are added as a constant row. Each carry chain is split after
  // bit 23, and its high half is added in the verdict stage.
  logic [46:0] near_sum;
  logic [46:0] near_carry;
  logic [46:0] far_sum;
  logic [46:0] far_carry;
  logic [24:0] near_low;
  logic [24:0] far_low;

  carry_save_tree #(
    .ROWS  (7),
    .WIDTH (47)
  ) u_near_tree (
    .rows  ({47'd4,
             47'(square_sum_sum_q),
             47'(square_sum_carry_q),
             ~47'(square_delta_x_sum_q),
             ~47'(square_delta_x_carry_q),
             ~47'(square_delta_y_sum_q),
             ~47'(square_delta_y_carry_q)}),
    .sum   (near_sum),
    .carry (near_carry)
  );

  carry_save_tree #(
    .ROWS  (7),
    .WIDTH (47)
  ) u_far_tree (
    .rows  ({47'd2,
             47'(square_delta_x_sum_q),
             47'(square_delta_x_carry_q),
             47'(square_delta_y_sum_q),
             47'(square_delta_y_carry_q),
             ~47'(square_difference_sum_q),
             ~47'(square_difference_carry_q)}),
    .sum   (far_sum),
    .carry (far_carry)
  );

  assign near_low = 25'(near_sum[23:0]) + 25'(near_carry[23:0]);
  assign far_low  = 25'(far_sum[23:0]) + 25'(far_carry[23:0]);

  logic         compare_valid_q;
  combination_t compare_combination_q;
  logic         compare_saturated_q;
  logic [22:0]  compare_near_sum_q;
  logic [22:0]  compare_near_carry_q;
  logic         compare_near_low_carry_q;
  logic [22:0]  compare_far_sum_q;
  logic [22:0]  compare_far_carry_q;
  logic         compare_far_low_carry_q;
  logic         compare_clk;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (advance & square_valid_q),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid_q <= 1'b0;
    end else if (advance) begin
      compare_valid_q <= square_valid_q;
    end
  end

  always_ff @(posedge compare_clk) begin
    compare_combination_q    <= square_combination_q;
    compare_saturated_q      <= square_saturated_q;
    compare_near_sum_q       <= near_sum[46:24];
    compare_near_carry_q     <= near_carry[46:24];
    compare_near_low_carry_q <= near_low[24];
    compare_far_sum_q        <= far_sum[46:24];
    compare_far_carry_q      <= far_carry[46:24];
    compare_far_low_carry_q  <= far_low[24];
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  logic [22:0] near_high;
  logic [22:0] far_high;

  assign near_high = compare_near_sum_q + compare_near_carry_q + 23'(compare_near_low_carry_q);
  assign far_high  = compare_far_sum_q + compare_far_carry_q + 23'(compare_far_low_carry_q);

  logic         verdict_valid_q;
  logic         verdict_survives_q;
  combination_t verdict_combination_q;
  logic         verdict_clk;

  clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (advance & compare_valid_q),
    .test_enable (test_enable),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid_q <= 1'b0;
    end else if (advance) begin
      verdict_valid_q <= compare_valid_q;
    end
  end

  always_ff @(posedge verdict_clk) begin
    verdict_combination_q <= compare_combination_q;
    verdict_survives_q    <= compare_saturated_q | (~near_high[22] & ~far_high[22]);
  end

  // ==========================================================================
  // Push queue
  // ==========================================================================

  assign pipeline_empty = ~(flight_valid_q[0] | flight_valid_q[1] | flight_valid_q[2] | select_valid_q
                            | term_valid_q | square_valid_q | compare_valid_q | verdict_valid_q);
  assign push_token     = (phase_q == PHASE_DRAIN) & pipeline_empty & advance;

  assign enqueue      = push_token | (advance & verdict_valid_q & verdict_survives_q);
  assign enqueue_word = push_token ? {1'b1, summary_q}
                                   : {1'b0, summary_q.bank_set, 14'd0, verdict_combination_q};

  // Two entries, so the queue still takes a survivor in the cycle its full
  // flag is computed.
  logic [31:0] queue_head_q;
  logic [31:0] queue_spare_q;
  logic        dequeue;
  logic        head_load;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;

  assign dequeue    = (queue_count_q != 2'd0) & pair_push_ready;
  assign head_load  = (enqueue & ((queue_count_q == 2'd0) | dequeue)) | ((queue_count_q == 2'd2) & dequeue);
  assign spare_load = enqueue & (queue_count_q == 2'd1) & ~dequeue;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + 2'(enqueue) - 2'(dequeue);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    queue_head_q <= (queue_count_q == 2'd2) ? queue_spare_q : enqueue_word;
  end

  always_ff @(posedge spare_clk) begin
    queue_spare_q <= enqueue_word;
  end

  assign pair_push_valid = queue_count_q != 2'd0;
  assign pair_push_data  = queue_head_q;
  assign count_pair      = dequeue & ~queue_head_q[31];

endmodule
