// ============================================================================
// lane_scheduler_tb.sv : scheduler and lanes against the model, event by event
// ============================================================================

// The track banks are the real bank ports on the SRAM models, filled by the
// bench when the loader would fill them. The pair FIFO is a queue with
// random gaps, and the selection unit and result writer return each credit
// after a random delay of up to WRITER_DELAY cycles.
module lane_scheduler_tb;
  import v0f_pkg::*;

  parameter int LANES        = 1;
  parameter int WRITER_DELAY = 30;

  localparam int WORDS  = 4096;
  localparam int EVENTS = 64;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  logic [31:0]       words [WORDS];
  logic [331:0]      expected [WORDS];
  logic [127:0]      banks [EVENTS * 512];
  logic [15:0]       sizes [EVENTS];
  logic [23:0]       setting_words [3];

  settings_t         settings;
  logic              pair_pop_valid;
  logic [31:0]       pair_pop_data;
  logic              pair_pop_ready;
  logic [3:0]        track_read_enable;
  logic [7:0]        track_read_address_pos;
  logic [7:0]        track_read_address_neg;
  logic [3:0][127:0] track_read_data;
  logic              candidate_valid;
  candidate_t        candidate;
  logic              event_end_valid;
  event_summary_t    event_end_summary;
  logic              credit_return_selection = 1'b0;
  logic              credit_return_writer = 1'b0;
  logic              count_step;
  logic              count_rejected_lane;

  lane_scheduler #(
    .LANES (LANES)
  ) dut (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (1'b0),
    .settings                (settings),
    .pair_pop_valid          (pair_pop_valid),
    .pair_pop_data           (pair_pop_data),
    .pair_pop_ready          (pair_pop_ready),
    .track_read_enable       (track_read_enable),
    .track_read_address_pos  (track_read_address_pos),
    .track_read_address_neg  (track_read_address_neg),
    .track_read_data         (track_read_data),
    .candidate_valid         (candidate_valid),
    .candidate               (candidate),
    .event_end_valid         (event_end_valid),
    .event_end_summary       (event_end_summary),
    .credit_return_selection (credit_return_selection),
    .credit_return_writer    (credit_return_writer),
    .count_step              (count_step),
    .count_rejected_lane     (count_rejected_lane)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_port #(
      .WIDTH (128)
    ) u_port (
      .clk          (clk),
      .test_enable  (1'b0),
      .a_enable     (1'b0),
      .a_address    (8'd0),
      .a_write_data ('0),
      .b_enable     (track_read_enable[b]),
      .b_address    (b[0] ? track_read_address_neg : track_read_address_pos),
      .read_data    (track_read_data[b])
    );
  end

  string  cases;
  int     events;
  int     seed;
  int     event_first [EVENTS];
  int     loaded_events = 0;
  int     ended_events = 0;
  int     pushed = 0;
  int     popped = 0;
  bit     seen [WORDS];
  int     errors = 0;
  int     candidates = 0;
  int     rejections = 0;
  int     steps = 0;
  int     expected_steps = 0;
  int     event_candidates = 0;
  int     event_rejections = 0;
  int     lowest_credit = 256;
  int     refused_slots = 0;
  longint cycle = 0;
  longint last_pulse = -100;
  longint first_issue = -1;
  longint last_issue = 0;
  longint selection_due [$];
  longint writer_due [$];
  logic   gap;

  task automatic load_event(int event_index);
    for (int i = 0; i < 256; i++) begin
      if (event_index % 2 == 0) begin
        g_bank[0].u_port.g_256x128.u_sram.u_macro.memory[i] = banks[event_index * 512 + i];
        g_bank[1].u_port.g_256x128.u_sram.u_macro.memory[i] = banks[event_index * 512 + 256 + i];
      end else begin
        g_bank[2].u_port.g_256x128.u_sram.u_macro.memory[i] = banks[event_index * 512 + i];
        g_bank[3].u_port.g_256x128.u_sram.u_macro.memory[i] = banks[event_index * 512 + 256 + i];
      end
    end
  endtask

  initial begin
    int total;
    if (!$value$plusargs("cases=%s", cases) || !$value$plusargs("events=%d", events)) begin
      $display("RESULT FAIL: +cases and +events are needed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({cases, "/scheduler_words.hex"}, words);
    $readmemh({cases, "/scheduler_expected.hex"}, expected);
    $readmemh({cases, "/scheduler_banks.hex"}, banks);
    $readmemh({cases, "/scheduler_sizes.hex"}, sizes);
    $readmemh({cases, "/scheduler_settings.hex"}, setting_words);
    total = 0;
    for (int e = 0; e < events; e++) begin
      event_first[e] = total;
      total += int'(sizes[e]);
    end
    settings                   = SETTINGS_RESET;
    settings.curvature_scale   = setting_words[0];
    settings.step_threshold    = setting_words[1];
    settings.determinant_floor = setting_words[2];
    repeat (20) @(posedge clk);
    reset <= 1'b0;
  end

  // an event enters once its bank set has been released
  always @(posedge clk) begin
    if (!reset && loaded_events < events && (loaded_events < 2 || ended_events >= loaded_events - 1)) begin
      load_event(loaded_events);
      pushed = event_first[loaded_events] + int'(sizes[loaded_events]);
      loaded_events++;
    end
  end

  // pair FIFO
  always @(posedge clk) begin
    gap <= $urandom % 4 == 0;
    if (pair_pop_valid && pair_pop_ready) begin
      popped <= popped + 1;
    end
  end

  assign pair_pop_valid = !reset && popped < pushed && !gap;
  assign pair_pop_data  = words[popped];

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // credit returns of the selection unit and the result writer
    credit_return_selection <= 1'b0;
    credit_return_writer    <= 1'b0;
    if (selection_due.size() > 0 && selection_due[0] <= cycle) begin
      void'(selection_due.pop_front());
      credit_return_selection <= 1'b1;
    end
    if (writer_due.size() > 0 && writer_due[0] <= cycle) begin
      void'(writer_due.pop_front());
      credit_return_writer <= 1'b1;
    end

    // pulse spacing
    if (!reset && (candidate_valid || event_end_valid)) begin
      if (cycle - last_pulse < 4) begin
        errors++;
        $display("cycle %0d: pulses %0d cycles apart", cycle, cycle - last_pulse);
      end
      last_pulse = cycle;
    end

    // candidates, matched by their indices within the current event
    if (!reset && candidate_valid) begin
      int found;
      found = -1;
      candidates++;
      event_candidates++;
      for (int w = event_first[ended_events]; w < event_first[ended_events] + int'(sizes[ended_events]) - 1; w++) begin
        if (words[w][15:8] == candidate.positive_index && words[w][7:0] == candidate.negative_index) begin
          found = w;
        end
      end
      if (found < 0 || seen[found]) begin
        errors++;
        $display("event %0d: candidate %0d %0d not expected", ended_events,
                 candidate.positive_index, candidate.negative_index);
      end else begin
        seen[found] = 1'b1;
        if (expected[found][327:324] != 4'd2 || candidate !== expected[found][322:0]) begin
          errors++;
          $display("event %0d pair %0d %0d: candidate %h\n model %h", ended_events,
                   candidate.positive_index, candidate.negative_index, candidate,
                   expected[found][322:0]);
        end
      end
      if ($urandom % 2 == 0) begin
        selection_due.push_back(cycle + 3);
      end else begin
        writer_due.push_back(cycle + 3 + $urandom % WRITER_DELAY);
      end
    end

    if (!reset && count_rejected_lane) begin
      rejections++;
      event_rejections++;
    end
    if (!reset && count_step) begin
      steps++;
      if (first_issue < 0) begin
        first_issue = cycle;
      end
      last_issue = cycle;
    end

    // event end: its token, and every pair of the event accounted for
    if (!reset && event_end_valid) begin
      int want_candidates;
      int want_rejections;
      int token;
      want_candidates = 0;
      want_rejections = 0;
      token = event_first[ended_events] + int'(sizes[ended_events]) - 1;
      for (int w = event_first[ended_events]; w < token; w++) begin
        if (expected[w][327:324] == 4'd2) begin
          want_candidates++;
        end else begin
          want_rejections++;
        end
        expected_steps += int'(expected[w][331:328]);
      end
      if (event_end_summary !== event_summary_t'(words[token][30:0])
          || event_candidates != want_candidates || event_rejections != want_rejections) begin
        errors++;
        $display("event %0d end: summary %h, %0d candidates of %0d, %0d rejected of %0d",
                 ended_events, event_end_summary, event_candidates, want_candidates,
                 event_rejections, want_rejections);
      end
      event_candidates = 0;
      event_rejections = 0;
      ended_events++;
      writer_due.push_back(cycle + 3 + $urandom % WRITER_DELAY);
    end

    // credits
    if (!reset) begin
      if (int'(dut.credit_q) < lowest_credit) begin
        lowest_credit = int'(dut.credit_q);
      end
      if (dut.credit_q > 9'd256) begin
        errors++;
        $display("cycle %0d: %0d credits", cycle, dut.credit_q);
      end
      if ((|dut.lane_decision) && dut.credit_q == 9'd0) begin
        errors++;
        $display("cycle %0d: admission without a credit", cycle);
      end
      if ((|dut.lane_admit_window) && dut.staged_count_q != 2'd0 && dut.credit_q == 9'd0) begin
        refused_slots++;
      end
    end
  end

  // the end: every step counted and every credit back
  initial begin
    wait (!reset && ended_events == events);
    repeat (60) @(posedge clk);
    while (selection_due.size() > 0 || writer_due.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (steps != expected_steps) begin
      errors++;
      $display("%0d steps issued, model %0d", steps, expected_steps);
    end
    if (dut.credit_q != 9'd256) begin
      errors++;
      $display("%0d credits after the run", dut.credit_q);
    end
    $display("lane scheduler, %0d lanes: %0d events, %0d candidates, %0d rejected, %0d steps",
             LANES, events, candidates, rejections, steps);
    $display("slot use %0.1f%%, lowest credit count %0d, %0d slots refused for want of a credit",
             100.0 * steps * 8.0 / (LANES * (last_issue - first_issue + 8)), lowest_credit,
             refused_slots);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

  initial begin
    #40000000;
    $display("lane scheduler: time-out with %0d of %0d events ended, %0d words popped",
             ended_events, events, popped);
    $display("RESULT FAIL");
    $finish;
  end

endmodule
