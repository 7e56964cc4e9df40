// ============================================================================
// newton_lane_tb.sv : every value of every step of a lane against the model
// ============================================================================

// The bench admits the pairs of the case file in order, answers each track
// read three cycles later, and compares every result register of the lane in
// the cycle it becomes ready, then each outcome and candidate at write-back.
module newton_lane_tb;
  import v0f_pkg::*;
  import lane_schedule_pkg::*;

  localparam int PAIRS = 256;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  logic [23:0]     setting_words [2];
  pair_constants_t pair_constants [PAIRS];
  track_fields_t   pair_track [PAIRS];
  logic [7:0]      pair_outcome [PAIRS];
  logic [23:0]     step_values [PAIRS * 6 * VALUES];
  logic [323:0]    pair_candidate [PAIRS];

  logic            admit_window;
  logic            admit;
  pair_constants_t admit_constants;
  logic            read_request;
  logic [7:0]      read_positive_index;
  logic [7:0]      read_negative_index;
  track_fields_t   track_fields;
  logic            step_issued;
  logic            writeback;
  logic            writeback_ended;
  logic            writeback_record;
  candidate_t      writeback_candidate;
  logic            busy;

  newton_lane #(
    .PHASE (0)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .step_threshold      (setting_words[0]),
    .determinant_floor   (setting_words[1]),
    .admit_window        (admit_window),
    .admit               (admit),
    .admit_constants     (admit_constants),
    .read_request        (read_request),
    .read_positive_index (read_positive_index),
    .read_negative_index (read_negative_index),
    .track_fields        (track_fields),
    .step_issued         (step_issued),
    .writeback           (writeback),
    .writeback_ended     (writeback_ended),
    .writeback_record    (writeback_record),
    .writeback_candidate (writeback_candidate),
    .busy                (busy)
  );

  string  cases;
  int     pairs;
  int     next_pair = 0;
  int     steps_of [PAIRS];
  int     ended_pairs = 0;
  int     errors = 0;
  int     checks = 0;
  longint cycle = 0;
  longint issue_cycle [8];
  int     issue_pair [8];
  int     issue_step [8];
  int     issue_next = 0;
  int     read_pair [2];

  initial begin
    if (!$value$plusargs("cases=%s", cases) || !$value$plusargs("pairs=%d", pairs)) begin
      $display("RESULT FAIL: +cases and +pairs are needed");
      $finish;
    end
    $readmemh({cases, "/lane_settings.hex"}, setting_words);
    $readmemh({cases, "/lane_constants.hex"}, pair_constants);
    $readmemh({cases, "/lane_track.hex"}, pair_track);
    $readmemh({cases, "/lane_outcome.hex"}, pair_outcome);
    $readmemh({cases, "/lane_values.hex"}, step_values);
    $readmemh({cases, "/lane_candidate.hex"}, pair_candidate);
    for (int i = 0; i < 8; i++) begin
      issue_cycle[i] = -1000;
    end
    repeat (5) @(posedge clk);
    reset <= 1'b0;
  end

  // admission, one cycle after the window
  always @(posedge clk) begin
    admit <= 1'b0;
    if (!reset && admit_window && next_pair < pairs) begin
      admit           <= 1'b1;
      admit_constants <= pair_constants[next_pair];
      steps_of[next_pair] = 0;
      next_pair <= next_pair + 1;
    end
  end

  // track banks, fields three cycles after the read
  always @(posedge clk) begin
    read_pair[0] <= read_request ? int'(read_positive_index) : -1;
    read_pair[1] <= read_pair[0];
    track_fields <= read_pair[1] >= 0 ? pair_track[read_pair[1]] : 'x;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // issue
    if (!reset && step_issued) begin
      int pair;
      pair = int'(read_positive_index);
      steps_of[pair]++;
      issue_cycle[issue_next] = cycle;
      issue_pair[issue_next]  = pair;
      issue_step[issue_next]  = steps_of[pair];
      issue_next = (issue_next + 1) % 8;
    end

    // every result and track register when it becomes ready
    for (int i = 0; i < 8; i++) begin
      for (int v = 0; v < VALUES; v++) begin
        value_e value;
        value = value_e'(v);
        if (value != V_ONE && !is_context(value) && cycle == issue_cycle[i] + ready(value)) begin
          logic [23:0] model_value;
          model_value = step_values[(issue_pair[i] * 6 + issue_step[i] - 1) * VALUES + v];
          checks++;
          if (dut.value_bus[v][0] !== model_value) begin
            errors++;
            if (errors < 30) begin
              $display("pair %0d step %0d %s: %h, model %h", issue_pair[i], issue_step[i],
                       value.name(), dut.value_bus[v][0], model_value);
            end
          end
        end
      end
    end

    // write-back
    if (!reset && writeback) begin
      int   pair;
      logic ended;
      logic record;
      pair   = int'(dut.context_q[WRITEBACK / INTERVAL].pair.positive_index);
      ended  = steps_of[pair] == int'(pair_outcome[pair][7:4]);
      record = ended && pair_outcome[pair][3:0] == 4'd2;
      checks++;
      if (writeback_ended !== ended || writeback_record !== record) begin
        errors++;
        $display("pair %0d step %0d: ended %b record %b, model %b %b", pair, steps_of[pair],
                 writeback_ended, writeback_record, ended, record);
      end
      if (record) begin
        checks++;
        if (writeback_candidate !== pair_candidate[pair][322:0]) begin
          errors++;
          $display("pair %0d candidate %h\n                model %h", pair, writeback_candidate,
                   pair_candidate[pair][322:0]);
        end
      end
      if (writeback_ended) begin
        ended_pairs++;
      end
    end

    if (!reset && ended_pairs == pairs && !busy) begin
      $display("newton lane: %0d pairs, %0d checks, %0d errors", pairs, checks, errors);
      if (errors == 0) begin
        $display("RESULT PASS");
      end else begin
        $display("RESULT FAIL");
      end
      $finish;
    end
  end

  initial begin
    #4000000;
    $display("newton lane: time-out with %0d of %0d pairs ended", ended_pairs, pairs);
    $display("RESULT FAIL");
    $finish;
  end

endmodule
