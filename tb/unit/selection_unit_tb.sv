// ============================================================================
// selection_unit_tb.sv : selection unit against reference model cases
// ============================================================================

module selection_unit_tb;

  import v0f_pkg::*;

  parameter int LANES = 1;

  // cycles from the pulse to its outcome on the outputs
  parameter int LATENCY = (LANES == 1) ? 32 : 33;

  localparam int INTERVAL = 8 / LANES;

  logic           clk = 1'b0;
  logic           reset = 1'b1;
  logic           test_enable = 1'b0;
  logic           candidate_valid = 1'b0;
  candidate_t     candidate = '0;
  logic           event_end_valid = 1'b0;
  event_summary_t event_end_summary = '0;
  settings_t      settings = SETTINGS_RESET;
  logic           record_valid;
  logic [63:0]    record_data;
  logic           set_release;
  logic           set_release_index;
  logic           credit_return_selection;
  logic           count_candidate;
  logic           count_rejected_selection;
  logic           count_event;

  selection_unit #(
    .LANES (LANES)
  ) dut (
    .*
  );

  always #5 clk = ~clk;

  // expected outcomes in order, one entry of each queue per pulse
  int          outcome_due [$];
  bit          outcome_trailer [$];
  bit          outcome_accept [$];
  bit          outcome_bank_set [$];
  logic [63:0] outcome_record [$];
  int       cycle;
  int       errors;
  int       directives;
  int       candidates_sent;
  int       candidates_accepted;
  int       trailers_sent;
  int       resets_sent;
  int       scans_sent;
  int       outcomes_checked;
  int       outcomes_dropped;
  bit       unchecked;
  bit       finished;

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic push_outcome(input bit trailer, input bit accept, input bit bank_set, input logic [63:0] record);
    outcome_due.push_back(cycle + 1 + LATENCY);
    outcome_trailer.push_back(trailer);
    outcome_accept.push_back(accept);
    outcome_bank_set.push_back(bank_set);
    outcome_record.push_back(record);
  endtask

  task automatic pop_outcome();
    void'(outcome_due.pop_front());
    void'(outcome_trailer.pop_front());
    void'(outcome_accept.pop_front());
    void'(outcome_bank_set.pop_front());
    void'(outcome_record.pop_front());
  endtask

  task automatic drop_outcomes();
    outcomes_dropped += outcome_due.size();
    outcome_due.delete();
    outcome_trailer.delete();
    outcome_accept.delete();
    outcome_bank_set.delete();
    outcome_record.delete();
  endtask

  // --------------------------------------------------------------------------
  // Outcome checks
  // --------------------------------------------------------------------------

  logic [6:0] pulses;

  assign pulses = {record_valid, set_release, credit_return_selection, count_candidate,
                   count_rejected_selection, count_event, set_release_index};

  // Outputs are not checked while the reset is high, nor from a scan until
  // the reset that must follow it: both drop every outcome in flight.
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      drop_outcomes();
      unchecked = 1'b0;
    end
    else if (unchecked) begin
      drop_outcomes();
    end
    else if (^pulses === 1'bx) begin
      fail("unknown control output");
    end
    else begin
      if (outcome_due.size() != 0 && outcome_due[0] < cycle) begin
        fail($sformatf("outcome due at cycle %0d did not appear", outcome_due[0]));
        pop_outcome();
      end
      if (outcome_due.size() != 0 && outcome_due[0] == cycle) begin
        if (outcome_trailer[0]) begin
          if (pulses[6:1] != 6'b110001) begin
            fail($sformatf("trailer expected, outputs %b", pulses));
          end
          else if (record_data !== outcome_record[0]) begin
            fail($sformatf("trailer %h, expected %h", record_data, outcome_record[0]));
          end
          else if (set_release_index !== outcome_bank_set[0]) begin
            fail("set_release_index differs from the bank set");
          end
        end
        else if (outcome_accept[0]) begin
          if (pulses[6:1] != 6'b100100) begin
            fail($sformatf("accepted candidate expected, outputs %b", pulses));
          end
          else if (record_data !== outcome_record[0]) begin
            fail($sformatf("record %h, expected %h", record_data, outcome_record[0]));
          end
        end
        else if (pulses[6:1] != 6'b001010) begin
          fail($sformatf("rejected candidate expected, outputs %b", pulses));
        end
        outcomes_checked++;
        pop_outcome();
      end
      else if (pulses[6:1] != 6'b000000) begin
        fail($sformatf("outputs %b with no outcome due", pulses));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Intermediates, checked in files that carry probe lines
  // --------------------------------------------------------------------------

  // order of the probe line written by selection_cases.py
  localparam int PROBES = 39;

  longint probe_store [$];
  int     probe_seen [32];
  int     probe_checks;

  // a saturated q reads as the limit of its sign
  function automatic longint bound_value(input logic [28:0] bound);
    if (bound[28]) begin
      return bound[27] ? -(64'sd1 <<< 26) : (64'sd1 <<< 26);
    end
    return longint'(signed'(bound[26:0]));
  endfunction

  task automatic probe(input int point, input int name, input longint actual, input string label);
    int index;
    index = probe_seen[point] * PROBES + name;
    if (index < probe_store.size()) begin
      probe_checks++;
      if (actual != probe_store[index]) begin
        fail($sformatf("candidate %0d %s is %0d, expected %0d", probe_seen[point], label, actual,
                       probe_store[index]));
      end
    end
  endtask

  // Each register is read in the cycle after the pulse in which it holds
  // that candidate's value, which differs between the two schedules.
  if (LANES == 1) begin : g_shared_probes

    always @(posedge clk) begin
      if (!reset && probe_store.size() != 0) begin
        if (dut.g_shared.u_core.slot_candidate[3]) begin
          probe(3, 7, longint'(dut.g_shared.u_core.decay_x), "Qx");
          probe(3, 8, longint'(dut.g_shared.u_core.decay_y), "Qy");
          probe(3, 9, longint'(dut.g_shared.u_core.decay_z), "Qz");
          probe_seen[3]++;
        end
        if (dut.g_shared.u_core.slot_candidate[5]) begin
          probe(5, 0, longint'(dut.g_shared.u_core.momentum_x_pos), "Mx1");
          probe_seen[5]++;
        end
        if (dut.g_shared.u_core.slot_candidate[6]) begin
          probe(6, 3, longint'(dut.g_shared.u_core.momentum_x_neg), "Mx2");
          probe_seen[6]++;
        end
        if (dut.g_shared.u_core.slot_candidate[7]) begin
          probe(7, 1, longint'(dut.g_shared.u_core.momentum_y_pos), "My1");
          probe(7, 10, longint'(dut.g_shared.u_core.coarse_x), "Qpx");
          probe(7, 11, longint'(dut.g_shared.u_core.coarse_y), "Qpy");
          probe(7, 12, longint'(dut.g_shared.u_core.coarse_z), "Qpz");
          probe_seen[7]++;
        end
        if (dut.g_shared.u_core.slot_candidate[8]) begin
          probe(8, 4, longint'(dut.g_shared.u_core.momentum_y_neg), "My2");
          probe_seen[8]++;
        end
        if (dut.g_shared.u_core.slot_candidate[9]) begin
          probe(9, 2, longint'(dut.g_shared.u_core.momentum_z_pos), "Mz1");
          probe_seen[9]++;
        end
        if (dut.g_shared.u_core.slot_candidate[10]) begin
          probe(10, 5, longint'(dut.g_shared.u_core.momentum_z_neg), "Mz2");
          probe(10, 30, longint'(dut.g_shared.u_core.dca_pass), "dca_ok");
          probe(10, 31, longint'(dut.g_shared.u_core.radius_pass), "radius_ok");
          probe_seen[10]++;
        end
        if (dut.g_shared.u_core.slot_candidate[11]) begin
          probe(11, 6, longint'(dut.g_shared.u_core.scale), "W");
          probe_seen[11]++;
        end
        if (dut.g_shared.u_core.slot_candidate[13]) begin
          probe(13, 13, longint'(dut.g_shared.u_core.norm_pos), "N1");
          probe(13, 18, longint'(dut.g_shared.u_core.vertex_norm), "qq");
          probe_seen[13]++;
        end
        if (dut.g_shared.u_core.slot_candidate[14]) begin
          probe(14, 15, longint'(dut.g_shared.u_core.mixed), "Dp");
          probe_seen[14]++;
        end
        if (dut.g_shared.u_core.slot_candidate[16]) begin
          probe(16, 14, longint'(dut.g_shared.u_core.norm_neg), "N2");
          probe(16, 16, longint'(dut.g_shared.u_core.momentum_norm), "pp");
          probe(16, 17, longint'(dut.g_shared.u_core.weight), "Wt");
          probe_seen[16]++;
        end
        if (dut.g_shared.u_core.slot_candidate[17]) begin
          probe(17, 19, longint'(dut.g_shared.u_core.dot_positive), "dot > 0");
          probe(17, 20, dut.g_shared.u_core.dot_positive ? longint'(dut.g_shared.u_core.alignment) : 64'd0, "dd");
          probe_seen[17]++;
        end
        if (dut.g_shared.u_core.slot_candidate[20]) begin
          probe(20, 25, longint'(dut.g_shared.u_core.sum_pos_proton), "N1 + ms(proton)");
          probe_seen[20]++;
        end
        if (dut.g_shared.u_core.slot_candidate[21]) begin
          probe(21, 26, longint'(dut.g_shared.u_core.sum_neg_proton), "N2 + ms(proton)");
          probe(21, 29, longint'(dut.g_shared.u_core.mass_shift), "sh");
          probe_seen[21]++;
        end
        if (dut.g_shared.u_core.slot_candidate[22]) begin
          probe(22, 27, longint'(dut.g_shared.u_core.sum_pos_pion), "N1 + ms(pion)");
          probe_seen[22]++;
        end
        if (dut.g_shared.u_core.slot_candidate[23]) begin
          probe(23, 28, longint'(dut.g_shared.u_core.sum_neg_pion), "N2 + ms(pion)");
          probe_seen[23]++;
        end
        if (dut.g_shared.u_core.slot_candidate[24]) begin
          probe(24, 21, bound_value(dut.g_shared.u_core.bound_lambda_high), "q of LAMBDA_HIGH");
          probe_seen[24]++;
        end
        if (dut.g_shared.u_core.slot_candidate[25]) begin
          probe(25, 22, bound_value(dut.g_shared.u_core.bound_lambda_low), "q of LAMBDA_LOW");
          probe_seen[25]++;
        end
        if (dut.g_shared.u_core.slot_candidate[26]) begin
          probe(26, 23, bound_value(dut.g_shared.u_core.bound_k0s_high), "q of K0S_HIGH");
          probe_seen[26]++;
        end
        if (dut.g_shared.u_core.slot_candidate[27]) begin
          probe(27, 24, bound_value(dut.g_shared.u_core.bound_k0s_low), "q of K0S_LOW");
          probe_seen[27]++;
        end
        if (dut.g_shared.u_core.slot_candidate[28]) begin
          probe(28, 33, longint'(dut.g_shared.u_core.lambda_high_pass), "Lambda high_ok");
          probe_seen[28]++;
        end
        if (dut.g_shared.u_core.slot_candidate[29]) begin
          probe(29, 35, longint'(dut.g_shared.u_core.anti_high_pass), "anti-Lambda high_ok");
          probe_seen[29]++;
        end
        if (dut.g_shared.u_core.slot_candidate[30]) begin
          probe(30, 34, longint'(dut.g_shared.u_core.lambda_low_pass), "Lambda low_ok");
          probe(30, 36, longint'(dut.g_shared.u_core.anti_low_pass), "anti-Lambda low_ok");
          probe(30, 32, longint'(dut.g_shared.u_core.pointing_pass), "point_ok");
          probe_seen[30]++;
        end
        if (dut.g_shared.u_core.slot_candidate[31]) begin
          probe(31, 37, longint'(dut.g_shared.u_core.k0s_high_pass), "K0S high_ok");
          probe(31, 38, longint'(dut.g_shared.u_core.k0s_pass), "K0S high_ok and low_ok");
          probe_seen[31]++;
        end
      end
    end

  end
  else begin : g_slotted_probes

    always @(posedge clk) begin
      if (!reset && probe_store.size() != 0) begin
        if (dut.g_slotted.u_core.slot_candidate[5]) begin
          probe(5, 0, longint'(dut.g_slotted.u_core.momentum_x_pos), "Mx1");
          probe(5, 3, longint'(dut.g_slotted.u_core.momentum_x_neg), "Mx2");
          probe(5, 7, longint'(dut.g_slotted.u_core.decay_x), "Qx");
          probe(5, 8, longint'(dut.g_slotted.u_core.decay_y), "Qy");
          probe(5, 9, longint'(dut.g_slotted.u_core.decay_z), "Qz");
          probe_seen[5]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[6]) begin
          probe(6, 1, longint'(dut.g_slotted.u_core.momentum_y_pos), "My1");
          probe(6, 4, longint'(dut.g_slotted.u_core.momentum_y_neg), "My2");
          probe_seen[6]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[7]) begin
          probe(7, 6, longint'(dut.g_slotted.u_core.scale), "W");
          probe_seen[7]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[8]) begin
          probe(8, 2, longint'(dut.g_slotted.u_core.momentum_z_pos), "Mz1");
          probe(8, 5, longint'(dut.g_slotted.u_core.momentum_z_neg), "Mz2");
          probe_seen[8]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[10]) begin
          probe(10, 31, longint'(dut.g_slotted.u_core.radius_pass), "radius_ok");
          probe_seen[10]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[9]) begin
          probe(9, 30, longint'(dut.g_slotted.u_core.dca_pass), "dca_ok");
          probe(9, 10, longint'(dut.g_slotted.u_core.coarse_x), "Qpx");
          probe(9, 11, longint'(dut.g_slotted.u_core.coarse_y), "Qpy");
          probe(9, 12, longint'(dut.g_slotted.u_core.coarse_z), "Qpz");
          probe_seen[9]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[13]) begin
          probe(13, 13, longint'(dut.g_slotted.u_core.norm_pos), "N1");
          probe(13, 14, longint'(dut.g_slotted.u_core.norm_neg), "N2");
          probe_seen[13]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[14]) begin
          probe(14, 15, longint'(dut.g_slotted.u_core.mixed), "Dp");
          probe(14, 16, longint'(dut.g_slotted.u_core.momentum_norm), "pp");
          probe(14, 17, longint'(dut.g_slotted.u_core.weight), "Wt");
          probe_seen[14]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[15]) begin
          probe(15, 18, longint'(dut.g_slotted.u_core.vertex_norm), "qq");
          probe_seen[15]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[16]) begin
          probe(16, 19, longint'(dut.g_slotted.u_core.dot_positive), "dot > 0");
          probe(16, 20, dut.g_slotted.u_core.dot_positive ? longint'(dut.g_slotted.u_core.alignment) : 64'd0, "dd");
          probe_seen[16]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[17]) begin
          probe(17, 25, longint'(dut.g_slotted.u_core.sum_pos_proton), "N1 + ms(proton)");
          probe_seen[17]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[18]) begin
          probe(18, 26, longint'(dut.g_slotted.u_core.sum_neg_proton), "N2 + ms(proton)");
          probe(18, 29, longint'(dut.g_slotted.u_core.mass_shift), "sh");
          probe_seen[18]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[19]) begin
          probe(19, 27, longint'(dut.g_slotted.u_core.sum_pos_pion), "N1 + ms(pion)");
          probe_seen[19]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[20]) begin
          probe(20, 28, longint'(dut.g_slotted.u_core.sum_neg_pion), "N2 + ms(pion)");
          probe_seen[20]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[22]) begin
          probe(22, 21, bound_value(dut.g_slotted.u_core.bound_lambda_high), "q of LAMBDA_HIGH");
          probe_seen[22]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[23]) begin
          probe(23, 22, bound_value(dut.g_slotted.u_core.bound_lambda_low), "q of LAMBDA_LOW");
          probe_seen[23]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[24]) begin
          probe(24, 23, bound_value(dut.g_slotted.u_core.bound_k0s_high), "q of K0S_HIGH");
          probe(24, 32, longint'(dut.g_slotted.u_core.pointing_pass), "point_ok");
          probe_seen[24]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[25]) begin
          probe(25, 24, bound_value(dut.g_slotted.u_core.bound_k0s_low), "q of K0S_LOW");
          probe_seen[25]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[26]) begin
          probe(26, 33, longint'(dut.g_slotted.u_core.lambda_high_pass), "Lambda high_ok");
          probe(26, 35, longint'(dut.g_slotted.u_core.anti_high_pass), "anti-Lambda high_ok");
          probe_seen[26]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[27]) begin
          probe(27, 34, longint'(dut.g_slotted.u_core.lambda_low_pass), "Lambda low_ok");
          probe(27, 36, longint'(dut.g_slotted.u_core.anti_low_pass), "anti-Lambda low_ok");
          probe_seen[27]++;
        end
        if (dut.g_slotted.u_core.slot_candidate[28]) begin
          probe(28, 37, longint'(dut.g_slotted.u_core.k0s_high_pass), "K0S high_ok");
          probe(28, 38, longint'(dut.g_slotted.u_core.k0s_pass), "K0S high_ok and low_ok");
          probe_seen[28]++;
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // Spacing of the pulses
  // --------------------------------------------------------------------------

  // Phases count from the end of the last reset, modulo 8. An interval phase
  // is one in which a candidate came exactly INTERVAL cycles after the one
  // before, a boundary phase one in which a trailer came exactly 4 cycles
  // after a candidate and exactly 4 before the next.
  int       last_pulse;
  int       last_candidate;
  bit       last_was_trailer;
  bit       pulse_seen;
  bit       candidate_seen;
  int       release_cycle;
  int       closest_pulses;
  int       closest_candidates;
  bit [7:0] interval_phases;
  bit [7:0] boundary_phases;

  function automatic int ones(input bit [7:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += value[bit_index];
    end
    return count;
  endfunction

  task automatic note_pulse(input bit trailer);
    if (pulse_seen && (closest_pulses == 0 || cycle - last_pulse < closest_pulses)) begin
      closest_pulses = cycle - last_pulse;
    end
    if (!trailer) begin
      if (candidate_seen && (closest_candidates == 0 || cycle - last_candidate < closest_candidates)) begin
        closest_candidates = cycle - last_candidate;
      end
      if (candidate_seen && cycle - last_candidate == INTERVAL) begin
        interval_phases[(cycle - release_cycle) % 8] = 1'b1;
      end
      if (pulse_seen && candidate_seen && last_was_trailer && cycle - last_pulse == 4
          && last_pulse - last_candidate == 4) begin
        boundary_phases[(last_pulse - release_cycle) % 8] = 1'b1;
      end
      last_candidate = cycle;
      candidate_seen = 1'b1;
    end
    last_pulse       = cycle;
    last_was_trailer = trailer;
    pulse_seen       = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Directives
  // --------------------------------------------------------------------------

  // A pulse stays on its inputs until the next clock step, so that a reset
  // or a scan can still start in the cycle of the pulse.
  bit pulse_open;

  task automatic step();
    @(negedge clk);
    if (pulse_open) begin
      candidate_valid   = 1'b0;
      candidate         = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom, $urandom, $urandom};
      event_end_valid   = 1'b0;
      event_end_summary = $urandom;
      pulse_open        = 1'b0;
    end
  endtask

  task automatic idle(input int count);
    repeat (count) step();
  endtask

  task automatic settle();
    if (pulse_open) begin
      step();
    end
  endtask

  task automatic drain();
    int limit;
    settle();
    limit = 0;
    while (outcome_due.size() != 0 && limit < 4 * LATENCY) begin
      step();
      limit++;
    end
    if (outcome_due.size() != 0) begin
      fail("outcomes still pending");
    end
  endtask

  task automatic check_scan_cleared(input string word);
    if (unchecked) begin
      fail({word, " after a scan with no reset between"});
    end
  endtask

  initial begin
    string       path;
    string       word;
    int          handle;
    int          scanned;
    int          expected;
    int          gap;
    int          length;
    int          accept;
    int          count;
    logic [279:0] settings_word;
    logic [322:0] candidate_word;
    logic [30:0]  summary_word;
    logic [63:0]  record_word;
    longint       probe_value;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open the case file '", path, "' given by +cases="});
      finished = 1'b1;
    end

    idle(20);
    reset = 1'b0;
    release_cycle = cycle;
    idle(10);

    while (!finished) begin
      scanned = $fscanf(handle, "%s", word);
      if (scanned != 1) begin
        fail("case file ends without an end line");
        break;
      end
      expected = 1;
      if (word == "settings") begin
        scanned = $fscanf(handle, "%h", settings_word);
        check_scan_cleared(word);
        drain();
        settings = settings_word;
        idle(12);
      end
      else if (word == "candidate") begin
        scanned  = $fscanf(handle, "%d %h %d %h", gap, candidate_word, accept, record_word);
        expected = 4;
        check_scan_cleared(word);
        settle();
        idle(gap);
        candidate_valid = 1'b1;
        candidate       = candidate_word;
        pulse_open      = 1'b1;
        push_outcome(1'b0, accept[0], 1'b0, record_word);
        note_pulse(1'b0);
        candidates_sent++;
        candidates_accepted += accept;
      end
      else if (word == "trailer") begin
        scanned  = $fscanf(handle, "%d %h %h", gap, summary_word, record_word);
        expected = 3;
        check_scan_cleared(word);
        settle();
        idle(gap);
        event_end_valid   = 1'b1;
        event_end_summary = summary_word;
        pulse_open        = 1'b1;
        push_outcome(1'b1, 1'b0, summary_word[30], record_word);
        note_pulse(1'b1);
        trailers_sent++;
      end
      else if (word == "probe") begin
        for (int name = 0; name < PROBES; name++) begin
          scanned = $fscanf(handle, "%d", probe_value);
          if (scanned != 1) begin
            break;
          end
          probe_store.push_back(probe_value);
        end
      end
      else if (word == "reset") begin
        // a gap of -1 raises the reset in the cycle of the pulse above
        scanned = $fscanf(handle, "%d", gap);
        if (gap >= 0) begin
          settle();
          idle(gap);
        end
        reset = 1'b1;
        idle(1 + $urandom % 8);
        reset          = 1'b0;
        release_cycle  = cycle;
        pulse_seen     = 1'b0;
        candidate_seen = 1'b0;
        resets_sent++;
      end
      else if (word == "scan") begin
        // test_enable for <length> cycles, from the same cycle as a reset line
        scanned  = $fscanf(handle, "%d %d", gap, length);
        expected = 2;
        if (gap >= 0) begin
          settle();
          idle(gap);
        end
        test_enable = 1'b1;
        unchecked   = 1'b1;
        idle(length);
        test_enable = 1'b0;
        scans_sent++;
      end
      else if (word == "end") begin
        scanned = $fscanf(handle, "%d", count);
        check_scan_cleared(word);
        if (count != directives) begin
          fail($sformatf("end line counts %0d directives, %0d were read", count, directives));
        end
        finished = 1'b1;
      end
      else begin
        fail({"unknown directive ", word});
        break;
      end
      if (word != "end") begin
        if (word != "probe" && scanned != expected) begin
          fail({"unparsed ", word, " line"});
          break;
        end
        if (word == "probe" && scanned != 1) begin
          fail("unparsed probe line");
          break;
        end
        directives++;
      end
    end
    drain();
    if (handle != 0) begin
      $fclose(handle);
    end

    $display("candidates %0d accepted %0d trailers %0d resets %0d scans %0d probe checks %0d", candidates_sent,
             candidates_accepted, trailers_sent, resets_sent, scans_sent, probe_checks);
    $display("outcomes checked %0d dropped %0d", outcomes_checked, outcomes_dropped);
    $display("closest candidates %0d pulses %0d interval phases %0d boundary phases %0d", closest_candidates,
             closest_pulses, ones(interval_phases), ones(boundary_phases));
    if (probe_checks != probe_store.size()) begin
      fail($sformatf("%0d of %0d probe values were checked", probe_checks, probe_store.size()));
    end
    if (outcomes_checked + outcomes_dropped != candidates_sent + trailers_sent) begin
      fail($sformatf("%0d pulses gave %0d outcomes and %0d were dropped", candidates_sent + trailers_sent,
                     outcomes_checked, outcomes_dropped));
    end
    if (errors == 0 && directives > 0) begin
      $display("RESULT PASS");
    end
    else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

endmodule
