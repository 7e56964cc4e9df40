// ============================================================================
// selection_unit_tb.sv : selection unit against reference model cases
// ============================================================================

module selection_unit_tb;

  import v0f_pkg::*;

  // cycles from the pulse to its outcome on the outputs
  parameter int LATENCY = 33;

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

  selection_unit dut (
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

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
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
  int     probe_seen [29];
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

  always @(posedge clk) begin
    if (!reset && probe_store.size() != 0) begin
      if (dut.slot_candidate[5]) begin
        probe(5, 0, longint'(dut.momentum_x_pos), "Mx1");
        probe(5, 3, longint'(dut.momentum_x_neg), "Mx2");
        probe(5, 7, longint'(dut.decay_x), "Qx");
        probe(5, 8, longint'(dut.decay_y), "Qy");
        probe(5, 9, longint'(dut.decay_z), "Qz");
        probe_seen[5]++;
      end
      if (dut.slot_candidate[6]) begin
        probe(6, 1, longint'(dut.momentum_y_pos), "My1");
        probe(6, 4, longint'(dut.momentum_y_neg), "My2");
        probe_seen[6]++;
      end
      if (dut.slot_candidate[7]) begin
        probe(7, 6, longint'(dut.scale), "W");
        probe_seen[7]++;
      end
      if (dut.slot_candidate[8]) begin
        probe(8, 2, longint'(dut.momentum_z_pos), "Mz1");
        probe(8, 5, longint'(dut.momentum_z_neg), "Mz2");
        probe_seen[8]++;
      end
      if (dut.slot_candidate[10]) begin
        probe(10, 31, longint'(dut.radius_pass), "radius_ok");
        probe_seen[10]++;
      end
      if (dut.slot_candidate[9]) begin
        probe(9, 30, longint'(dut.dca_pass), "dca_ok");
        probe(9, 10, longint'(dut.coarse_x), "Qpx");
        probe(9, 11, longint'(dut.coarse_y), "Qpy");
        probe(9, 12, longint'(dut.coarse_z), "Qpz");
        probe_seen[9]++;
      end
      if (dut.slot_candidate[13]) begin
        probe(13, 13, longint'(dut.norm_pos), "N1");
        probe(13, 14, longint'(dut.norm_neg), "N2");
        probe_seen[13]++;
      end
      if (dut.slot_candidate[14]) begin
        probe(14, 15, longint'(dut.mixed), "Dp");
        probe(14, 16, longint'(dut.momentum_norm), "pp");
        probe(14, 17, longint'(dut.weight), "Wt");
        probe_seen[14]++;
      end
      if (dut.slot_candidate[15]) begin
        probe(15, 18, longint'(dut.vertex_norm), "qq");
        probe_seen[15]++;
      end
      if (dut.slot_candidate[16]) begin
        probe(16, 19, longint'(dut.dot_positive), "dot > 0");
        probe(16, 20, dut.dot_positive ? longint'(dut.alignment) : 64'd0, "dd");
        probe_seen[16]++;
      end
      if (dut.slot_candidate[17]) begin
        probe(17, 25, longint'(dut.sum_pos_proton), "N1 + ms(proton)");
        probe_seen[17]++;
      end
      if (dut.slot_candidate[18]) begin
        probe(18, 26, longint'(dut.sum_neg_proton), "N2 + ms(proton)");
        probe(18, 29, longint'(dut.mass_shift), "sh");
        probe_seen[18]++;
      end
      if (dut.slot_candidate[19]) begin
        probe(19, 27, longint'(dut.sum_pos_pion), "N1 + ms(pion)");
        probe_seen[19]++;
      end
      if (dut.slot_candidate[20]) begin
        probe(20, 28, longint'(dut.sum_neg_pion), "N2 + ms(pion)");
        probe_seen[20]++;
      end
      if (dut.slot_candidate[22]) begin
        probe(22, 21, bound_value(dut.bound_lambda_high), "q of LAMBDA_HIGH");
        probe_seen[22]++;
      end
      if (dut.slot_candidate[23]) begin
        probe(23, 22, bound_value(dut.bound_lambda_low), "q of LAMBDA_LOW");
        probe_seen[23]++;
      end
      if (dut.slot_candidate[24]) begin
        probe(24, 23, bound_value(dut.bound_k0s_high), "q of K0S_HIGH");
        probe(24, 32, longint'(dut.pointing_pass), "point_ok");
        probe_seen[24]++;
      end
      if (dut.slot_candidate[25]) begin
        probe(25, 24, bound_value(dut.bound_k0s_low), "q of K0S_LOW");
        probe_seen[25]++;
      end
      if (dut.slot_candidate[26]) begin
        probe(26, 33, longint'(dut.lambda_high_pass), "Lambda high_ok");
        probe(26, 35, longint'(dut.anti_high_pass), "anti-Lambda high_ok");
        probe_seen[26]++;
      end
      if (dut.slot_candidate[27]) begin
        probe(27, 34, longint'(dut.lambda_low_pass), "Lambda low_ok");
        probe(27, 36, longint'(dut.anti_low_pass), "anti-Lambda low_ok");
        probe_seen[27]++;
      end
      if (dut.slot_candidate[28]) begin
        probe(28, 37, longint'(dut.k0s_high_pass), "K0S high_ok");
        probe(28, 38, longint'(dut.k0s_pass), "K0S high_ok and low_ok");
        probe_seen[28]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Directives
  // --------------------------------------------------------------------------

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while (outcome_due.size() != 0 && limit < 4 * LATENCY) begin
      @(negedge clk);
      limit++;
    end
    if (outcome_due.size() != 0) begin
      fail("outcomes still pending");
    end
  endtask

  initial begin
    string       path;
    string       word;
    int          handle;
    int          scanned;
    int          gap;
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
    idle(10);

    while (!finished) begin
      scanned = $fscanf(handle, "%s", word);
      if (scanned != 1) begin
        fail("case file ends without an end line");
        break;
      end
      if (word == "settings") begin
        scanned = $fscanf(handle, "%h", settings_word);
        drain();
        settings = settings_word;
        idle(12);
      end
      else if (word == "candidate") begin
        scanned = $fscanf(handle, "%d %h %d %h", gap, candidate_word, accept, record_word);
        idle(gap);
        candidate_valid = 1'b1;
        candidate       = candidate_word;
        push_outcome(1'b0, accept[0], 1'b0, record_word);
        @(negedge clk);
        candidate_valid = 1'b0;
        candidate       = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom, $urandom, $urandom};
        candidates_sent++;
        candidates_accepted += accept;
      end
      else if (word == "trailer") begin
        scanned = $fscanf(handle, "%d %h %h", gap, summary_word, record_word);
        idle(gap);
        event_end_valid   = 1'b1;
        event_end_summary = summary_word;
        push_outcome(1'b1, 1'b0, summary_word[30], record_word);
        @(negedge clk);
        event_end_valid   = 1'b0;
        event_end_summary = $urandom;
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
        scanned = $fscanf(handle, "%d", gap);
        idle(gap);
        reset = 1'b1;
        idle(1 + $urandom % 8);
        reset = 1'b0;
        resets_sent++;
        idle(1);
      end
      else if (word == "end") begin
        scanned = $fscanf(handle, "%d", count);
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
        if (scanned < 1) begin
          fail({"unparsed ", word, " line"});
          break;
        end
        directives++;
      end
    end
    drain();
    if (handle != 0) begin
      $fclose(handle);
    end

    $display("candidates %0d accepted %0d trailers %0d resets %0d probe checks %0d", candidates_sent,
             candidates_accepted, trailers_sent, resets_sent, probe_checks);
    if (probe_checks != probe_store.size()) begin
      fail($sformatf("%0d of %0d probe values were checked", probe_checks, probe_store.size()));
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
