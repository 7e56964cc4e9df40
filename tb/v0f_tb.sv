// ============================================================================
// v0f_tb.sv : self-checking top-level testbench of the V0 decay finder
// ============================================================================

`timescale 1ns / 1ps

module v0f_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int  TRACK_CAPACITY   = 16384;
  localparam int  RECORD_CAPACITY  = 16384;
  localparam int  EVENT_CAPACITY   = 2048;
  localparam int  SETTING_CAPACITY = 512;
  localparam int  APB_CAPACITY     = 64;
  localparam int  SETTING_COUNT    = 16;
  localparam int  COUNTER_COUNT    = 8;
  localparam int  FAILURE_LIMIT    = 20;
  localparam int  NEVER            = 1 << 30;

  localparam real PCLK_PERIOD_NS   = 10.0;
  localparam real PCLK_OFFSET_NS   = 2.5;

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL  = 12'h004;
  localparam logic [11:0] ADDRESS_SETTINGS = 12'h010;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h080;

  localparam logic [31:0] CONTROL_APPLY    = 32'h1;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h2;

  localparam int COUNTER_EVENTS     = 0;
  localparam int COUNTER_TRACKS     = 1;
  localparam int COUNTER_DROPPED    = 2;
  localparam int COUNTER_PAIRS      = 3;
  localparam int COUNTER_STEPS      = 4;
  localparam int COUNTER_CANDIDATES = 5;
  localparam int COUNTER_REJECTED   = 6;
  localparam int COUNTER_CYCLES     = 7;

  localparam int SINK_READY   = 0;
  localparam int SINK_RANDOM  = 1;
  localparam int SINK_STALLED = 2;
  localparam int SINK_SPARSE  = 3;

  // Edges counted from the first rising edge after a reset pin falls. Two
  // synchronizer stages and the ready register put the last transfer a port
  // may still take at edge 3, and the record output low from edge 5.
  localparam int CORE_READY_LOW_EDGE = 4;
  localparam int CORE_VALID_LOW_EDGE = 5;
  localparam int CORE_EXIT_EDGES     = 3;
  localparam int CORE_READY_EDGES    = 11;
  localparam int APB_READY_LOW_EDGE  = 4;
  localparam int APB_READY_EDGES     = 5;

  function automatic logic [31:0] setting_reset(int index);
    case (index)
      0:       return 32'd13021;
      1:       return 32'h000508;
      2:       return 32'd64;
      3:       return 32'h040000;
      4:       return 32'h004000;
      5:       return 32'd250;
      6:       return 32'd16;
      7:       return 32'd31250;
      8:       return 32'd64233;
      12:      return 32'd3737;
      13:      return 32'd4389;
      14:      return 32'd20030;
      15:      return 32'd20761;
      default: return 32'd0;
    endcase
  endfunction

  // curvature scale, step threshold and determinant floor are step floats
  function automatic logic [31:0] setting_mask(int index);
    if (index == 1 || index == 3 || index == 4) begin
      return 32'h00FF_FFFF;
    end
    return 32'h0000_FFFF;
  endfunction

  function automatic logic [11:0] setting_address(int index);
    return ADDRESS_SETTINGS + 12'(4 * index);
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDRESS_COUNTERS + 12'(4 * index);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         pclk       = 1'b0;
  logic         presetn    = 1'b0;

  logic         trk_valid  = 1'b0;
  logic         trk_ready;
  logic [127:0] trk_data   = '0;
  logic         trk_last   = 1'b0;

  logic         res_valid;
  logic         res_ready  = 1'b0;
  logic [63:0]  res_data;
  logic         res_last;

  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'b0;
  logic [11:0]  apb_addr   = '0;
  logic [31:0]  apb_wdata  = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  v0f dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_data   (trk_data),
    .trk_last   (trk_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name      = "";
  longint      clk_cycles     = 0;
  int          failures       = 0;
  bit          run_finished   = 1'b0;
  int          seed           = 1;
  real         clk_period_ns  = 0.909;
  longint      watchdog_limit = 200000;
  int          lanes          = 1;
  int          setting_count  = SETTING_COUNT;
  int          counter_count  = COUNTER_COUNT;
  logic [31:0] random_state   = 32'h2545_F491;
  bit          plusarg_found  = 1'b0;

  task automatic finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    $display("FIGURE cycles %0d", clk_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in %s", failures, test_name);
    end
    $finish(0);
  endtask

  task automatic fail(string message);
    if (run_finished) begin
      return;
    end
    failures++;
    $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
    if (failures >= FAILURE_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic note(string message);
    if (run_finished) begin
      return;
    end
    $display("%t %s: %s", $realtime, test_name, message);
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_bit();
    return random_word() >= 32'h8000_0000;
  endfunction

  // a sink that drains, however slowly
  function automatic int random_sink();
    case (random_below(3))
      0:       return SINK_READY;
      1:       return SINK_RANDOM;
      default: return SINK_SPARSE;
    endcase
  endfunction

  function automatic logic [127:0] random_track_word();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_high_ns;
  real clk_low_ns;

  initial begin
    plusarg_found = $value$plusargs("period_ns=%f", clk_period_ns);
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = clk_period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // true when a pclk edge falls on the current time
  function automatic bit on_pclk_edge();
    longint now_ps;
    longint offset_ps;
    now_ps    = longint'($realtime * 1000.0 + 0.5);
    offset_ps = longint'(PCLK_OFFSET_NS * 1000.0 + 0.5);
    return ((now_ps - offset_ps) % longint'(PCLK_PERIOD_NS * 500.0 + 0.5)) == 0;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [131:0] track_memory      [TRACK_CAPACITY];
  int           track_event_first [EVENT_CAPACITY];
  int           track_total  = 0;
  int           track_events = 0;

  logic [63:0]  record_memory     [RECORD_CAPACITY];
  bit           record_seen       [RECORD_CAPACITY];
  int           record_first      [EVENT_CAPACITY];
  int           record_candidates [EVENT_CAPACITY];
  int           record_total  = 0;
  int           record_events = 0;

  logic [63:0]  setting_memory    [SETTING_CAPACITY];
  int           setting_total = 0;

  logic [35:0]  counter_memory    [8];
  logic [31:0]  case_counters     [COUNTER_COUNT];

  string        case_name = "";

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(string path);
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
  endtask

  task automatic load_case_body(string name);
    string path;
    int    count;
    int    first;
    case_name = name;

    // tracks
    path = {"tests/cases/", name, "_tracks.hex"};
    require_file(path);
    for (int i = 0; i < TRACK_CAPACITY; i++) begin
      track_memory[i] = {132{1'b1}};
    end
    $readmemh(path, track_memory);
    track_total  = 0;
    track_events = 0;
    track_event_first[0] = 0;
    while (track_total < TRACK_CAPACITY && track_memory[track_total][131:129] == 3'b000) begin
      if (track_memory[track_total][128]) begin
        track_events++;
        track_event_first[track_events] = track_total + 1;
      end
      track_total++;
    end
    if (track_total == 0 || !track_memory[track_total - 1][128]) begin
      fail($sformatf("%s: %0d track words, the last without trk_last", path, track_total));
      finish_run();
    end

    // expected records
    path = {"tests/cases/", name, "_expect.hex"};
    require_file(path);
    for (int i = 0; i < RECORD_CAPACITY; i++) begin
      record_memory[i] = {64{1'b1}};
      record_seen[i]   = 1'b0;
    end
    $readmemh(path, record_memory);
    record_total  = 0;
    record_events = 0;
    first         = 0;
    while (record_total < RECORD_CAPACITY && record_memory[record_total] != {64{1'b1}}) begin
      if (record_memory[record_total][63]) begin
        record_first[record_events]      = first;
        record_candidates[record_events] = record_total - first;
        record_events++;
        first = record_total + 1;
      end
      record_total++;
    end
    if (record_events != track_events || first != record_total) begin
      fail($sformatf("%s: %0d trailers and %0d loose records for %0d events of tracks",
                     path, record_events, record_total - first, track_events));
      finish_run();
    end

    // settings
    path = {"tests/cases/", name, "_settings.hex"};
    require_file(path);
    for (int i = 0; i < SETTING_CAPACITY; i++) begin
      setting_memory[i] = {64{1'b1}};
    end
    $readmemh(path, setting_memory);
    setting_total = 0;
    while (setting_total < SETTING_CAPACITY && setting_memory[setting_total] != {64{1'b1}}) begin
      if (setting_memory[setting_total][47:32] < 16'(ADDRESS_SETTINGS)
          || setting_memory[setting_total][47:32] > 16'(setting_address(SETTING_COUNT - 1))
          || setting_memory[setting_total][33:32] != 2'b00
          || int'(setting_memory[setting_total][63:48]) >= track_events) begin
        fail($sformatf("%s: entry %0d (%h) names no setting of this case",
                       path, setting_total, setting_memory[setting_total]));
        finish_run();
      end
      setting_total++;
    end

    // counters
    path = {"tests/cases/", name, "_counters.hex"};
    require_file(path);
    for (int i = 0; i < 8; i++) begin
      counter_memory[i] = {36{1'b1}};
    end
    $readmemh(path, counter_memory);
    count = 0;
    while (count < 8 && counter_memory[count][35:32] == 4'h0) begin
      case_counters[count] = counter_memory[count][31:0];
      count++;
    end
    if (count != 7) begin
      fail($sformatf("%s: %0d counters, 7 expected", path, count));
      finish_run();
    end
    note($sformatf("case %s: %0d tracks, %0d events, %0d records, %0d settings",
                   name, track_total, track_events, record_total, setting_total));
  endtask

  // ==========================================================================
  // Clock-domain state of the bench
  // ==========================================================================

  int          core_reset_edges           = 0;
  int          core_release_edges         = 0;
  bit          core_ready_promised        = 1'b0;
  bit          core_ready_seen            = 1'b0;
  bit          monitors_armed             = 1'b0;

  // track source
  int          track_next                 = 0;
  int          track_limit                = 0;
  int          track_gap_percent          = 0;
  bit          track_run                  = 1'b0;
  bit          track_presenting           = 1'b0;
  bit          track_inside               = 1'b0;
  int          tracks_taken               = 0;
  int          track_events_taken         = 0;

  // result sink and scoreboard
  int          sink_mode                  = 0;
  int          sink_left                  = 0;
  bit          sink_level                 = 1'b0;
  bit          result_waiting             = 1'b0;
  logic [64:0] result_held                = '0;
  bit          score_active               = 1'b0;
  bit          score_done                 = 1'b0;
  bit          score_ignore               = 1'b0;
  int          score_event                = 0;
  int          score_candidates           = 0;
  int          score_event_base           = 0;
  int          records_received           = 0;
  int          trailers_received          = 0;
  int          trailers_since_core_reset  = 0;
  int          tracks_since_core_reset    = 0;
  int          drain_idle_cycles          = 0;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  task automatic take_record(logic [63:0] data, logic last);
    int          first;
    int          count;
    int          found;
    bit          repeated;
    logic [63:0] expected;
    records_received++;
    if (last !== data[63]) begin
      fail($sformatf("record %h with res_last %b", data, last));
    end
    if (last) begin
      trailers_received++;
      trailers_since_core_reset++;
    end
    if (!score_active) begin
      fail($sformatf("record %h while no case is running", data));
      return;
    end
    if (score_ignore) begin
      return;
    end
    if (score_event >= record_events) begin
      fail($sformatf("record %h after the last event of %s", data, case_name));
      return;
    end
    first = record_first[score_event];
    count = record_candidates[score_event];
    if (!last) begin
      found    = -1;
      repeated = 1'b0;
      for (int i = first; i < first + count; i++) begin
        if (record_memory[i] == data) begin
          if (!record_seen[i]) begin
            found = i;
            break;
          end
          repeated = 1'b1;
        end
      end
      if (found >= 0) begin
        record_seen[found] = 1'b1;
        score_candidates++;
      end else if (repeated) begin
        fail($sformatf("%s event %0d: candidate %h given twice", case_name, score_event, data));
      end else begin
        fail($sformatf("%s event %0d: candidate %h not expected", case_name, score_event, data));
      end
    end else begin
      expected        = record_memory[first + count];
      expected[62:47] = expected[62:47] + 16'(score_event_base);
      if (score_candidates != count) begin
        fail($sformatf("%s event %0d: trailer after %0d of %0d candidates",
                       case_name, score_event, score_candidates, count));
      end
      if (data != expected) begin
        fail($sformatf("%s event %0d: trailer %h, expected %h", case_name, score_event, data, expected));
      end
      score_event++;
      score_candidates = 0;
      if (score_event == record_events) begin
        score_done = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Core clock process: reset windows, track source, result sink
  // ==========================================================================

  always @(posedge clk) begin
    clk_cycles++;

    // reset edge counts
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges        = 0;
      track_inside              = 1'b0;
      trailers_since_core_reset = 0;
      tracks_since_core_reset   = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < NEVER) begin
        core_release_edges++;
      end
    end

    // ports during and after a core reset
    if (core_reset_edges >= CORE_READY_LOW_EDGE && trk_ready !== 1'b0) begin
      fail($sformatf("trk_ready %b at edge %0d of rst_n", trk_ready, core_reset_edges));
    end
    if ((core_reset_edges >= CORE_VALID_LOW_EDGE
         || (core_release_edges >= 1 && core_release_edges <= CORE_EXIT_EDGES))
        && res_valid !== 1'b0) begin
      fail($sformatf("res_valid %b at edge %0d of rst_n, %0d after it", res_valid,
                     core_reset_edges, core_release_edges));
    end
    if (core_release_edges == 1) begin
      core_ready_seen = 1'b0;
    end
    if (core_release_edges >= 1 && core_release_edges <= CORE_READY_EDGES + 1 && trk_ready === 1'b1) begin
      core_ready_seen = 1'b1;
    end
    if (core_release_edges == CORE_READY_EDGES + 1 && core_ready_promised && !core_ready_seen) begin
      fail($sformatf("trk_ready not high within %0d edges after rst_n rose", CORE_READY_EDGES + 1));
    end
    if (monitors_armed && core_reset_edges == 0 && core_release_edges > CORE_EXIT_EDGES) begin
      if ((^{trk_ready, res_valid}) === 1'bx || (res_valid && (^{res_last, res_data}) === 1'bx)) begin
        fail($sformatf("unknown output: trk_ready %b res_valid %b res_last %b", trk_ready, res_valid, res_last));
      end
    end

    // track transfer
    if (trk_valid && trk_ready === 1'b1) begin
      if (!track_presenting) begin
        fail("track transfer of a word the source no longer offers");
      end else if (core_reset_edges == 0) begin
        track_next++;
        tracks_taken++;
        tracks_since_core_reset++;
        if (trk_last) begin
          track_events_taken++;
          track_inside = 1'b0;
        end else begin
          track_inside = 1'b1;
        end
      end else begin
        track_next++;
      end
    end else if (track_inside && core_reset_edges == 0 && core_release_edges > CORE_READY_EDGES
                 && trk_ready !== 1'b1) begin
      fail($sformatf("trk_ready low inside event %0d of %s", track_events_taken, case_name));
    end

    // track source
    if (!track_run) begin
      trk_valid        <= 1'b0;
      trk_data         <= random_track_word();
      trk_last         <= random_bit();
      track_presenting  = 1'b0;
    end else if (!(trk_valid && track_presenting && trk_ready !== 1'b1)) begin
      if (track_next < track_limit && track_next < track_total
          && random_below(100) >= track_gap_percent) begin
        trk_valid        <= 1'b1;
        trk_data         <= track_memory[track_next][127:0];
        trk_last         <= track_memory[track_next][128];
        track_presenting  = 1'b1;
      end else begin
        trk_valid        <= 1'b0;
        trk_data         <= random_track_word();
        trk_last         <= random_bit();
        track_presenting  = 1'b0;
      end
    end

    // result transfer and hold rule
    if (res_ready && res_valid !== 1'b1) begin
      drain_idle_cycles++;
    end
    if (res_valid === 1'b1 && res_ready) begin
      take_record(res_data, res_last);
    end
    if (result_waiting && rst_n && core_release_edges > CORE_EXIT_EDGES
        && !(res_valid === 1'b1 && {res_last, res_data} === result_held)) begin
      fail($sformatf("record %h dropped or changed to %h (valid %b) before it was taken",
                     result_held, {res_last, res_data}, res_valid));
    end
    result_waiting = (res_valid === 1'b1) && !res_ready;
    result_held    = {res_last, res_data};

    // result sink, closed until the first reset has acted
    if (!monitors_armed) begin
      res_ready <= 1'b0;
    end else begin
      case (sink_mode)
        SINK_READY: begin
          res_ready <= 1'b1;
        end
        SINK_STALLED: begin
          res_ready <= 1'b0;
        end
        default: begin
          if (sink_left == 0) begin
            sink_level = !sink_level;
            case (random_below(4))
              0, 1:    sink_left = 1;
              2:       sink_left = 2 + random_below(3);
              default: sink_left = 5 + random_below(sink_level ? 16 : 30);
            endcase
            if (sink_mode == SINK_SPARSE && !sink_level) begin
              sink_left = sink_left * 4;
            end
          end
          sink_left--;
          res_ready <= sink_level;
        end
      endcase
    end

    if (clk_cycles > watchdog_limit) begin
      fail($sformatf("watchdog: %0d clk cycles", clk_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit          apb_queue_write    [APB_CAPACITY];
  logic [11:0] apb_queue_address  [APB_CAPACITY];
  logic [31:0] apb_queue_wdata    [APB_CAPACITY];
  logic [31:0] apb_queue_rdata    [APB_CAPACITY];
  bit          apb_queue_error    [APB_CAPACITY];
  bit          apb_queue_aborted  [APB_CAPACITY];
  int          apb_queue_cycle    [APB_CAPACITY];
  int          apb_queue_tracks   [APB_CAPACITY];
  int          apb_queue_trailers [APB_CAPACITY];

  int          apb_posted          = 0;
  int          apb_issued          = 0;
  int          apb_finished        = 0;
  int          apb_current         = 0;
  int          apb_phase           = 0;
  bit          apb_hold            = 1'b0;
  bit          apb_on_ready        = 1'b0;
  bit          apb_ready_seen      = 1'b0;
  int          apb_reset_edges     = 0;
  int          apb_release_edges   = 0;

  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_ENDED  = 3;

  // Decisions are taken at the rising edge from the values before it, and
  // the bus is driven at the falling edge, half a cycle clear of both.
  always @(pclk) begin
    if (pclk) begin
      // reset edge counts
      if (!presetn) begin
        apb_reset_edges++;
        apb_release_edges = 0;
      end else begin
        apb_reset_edges = 0;
        if (apb_release_edges < NEVER) begin
          apb_release_edges++;
        end
      end

      // ports during and after an APB reset
      if (apb_reset_edges >= APB_READY_LOW_EDGE && apb_ready !== 1'b0) begin
        fail($sformatf("apb_ready %b at edge %0d of presetn", apb_ready, apb_reset_edges));
      end
      if (monitors_armed && apb_reset_edges == 0 && apb_release_edges >= APB_READY_EDGES
          && apb_ready !== 1'b1) begin
        fail($sformatf("apb_ready %b outside presetn", apb_ready));
      end
      if (monitors_armed && apb_slverr !== 1'b0 && !(apb_sel && apb_enable)) begin
        fail($sformatf("apb_slverr %b outside the access phase", apb_slverr));
      end

      // access phase
      if (apb_phase == APB_ACCESS) begin
        if (apb_ready === 1'b1) begin
          apb_queue_rdata[apb_current]    = apb_rdata;
          apb_queue_error[apb_current]    = apb_slverr;
          apb_queue_aborted[apb_current]  = 1'b0;
          apb_queue_cycle[apb_current]    = core_release_edges;
          apb_queue_tracks[apb_current]   = tracks_since_core_reset;
          apb_queue_trailers[apb_current] = trailers_since_core_reset;
          if (monitors_armed && (^{apb_slverr, apb_rdata}) === 1'bx) begin
            fail($sformatf("unknown APB response: slverr %b rdata %h", apb_slverr, apb_rdata));
          end
          apb_finished++;
          apb_phase = APB_ENDED;
        end else if (apb_reset_edges > 0) begin
          apb_queue_aborted[apb_current] = 1'b1;
          apb_queue_error[apb_current]   = 1'b1;
          apb_queue_cycle[apb_current]   = core_release_edges;
          apb_finished++;
          apb_phase = APB_ENDED;
        end
      end
    end else begin
      if (apb_phase == APB_SETUP) begin
        apb_enable <= 1'b1;
        apb_phase   = APB_ACCESS;
      end else if (apb_phase == APB_IDLE || apb_phase == APB_ENDED) begin
        if (apb_issued < apb_posted && !apb_hold
            && (!apb_on_ready || (apb_ready === 1'b1 && !apb_ready_seen))) begin
          apb_current  = apb_issued;
          apb_issued++;
          apb_on_ready = 1'b0;
          apb_sel     <= 1'b1;
          apb_enable  <= 1'b0;
          apb_write   <= apb_queue_write[apb_current];
          apb_addr    <= apb_queue_address[apb_current];
          apb_wdata   <= apb_queue_wdata[apb_current];
          apb_phase    = APB_SETUP;
        end else begin
          apb_sel    <= 1'b0;
          apb_enable <= 1'b0;
          apb_write  <= random_bit();
          apb_addr   <= 12'(random_word());
          apb_wdata  <= random_word();
          apb_phase   = APB_IDLE;
        end
      end
      apb_ready_seen = (apb_ready === 1'b1);
    end
  end

  task automatic apb_post(bit write, logic [11:0] address, logic [31:0] data);
    if (apb_finished == apb_posted && apb_phase != APB_SETUP && apb_phase != APB_ACCESS) begin
      apb_posted   = 0;
      apb_issued   = 0;
      apb_finished = 0;
    end
    if (apb_posted >= APB_CAPACITY) begin
      fail("APB queue overflow");
      finish_run();
    end
    apb_queue_write[apb_posted]   = write;
    apb_queue_address[apb_posted] = address;
    apb_queue_wdata[apb_posted]   = data;
    apb_posted++;
  endtask

  task automatic apb_complete();
    int waited;
    waited = 0;
    while (apb_finished < apb_posted) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("APB access %0d of %0d never completed", apb_finished, apb_posted));
        finish_run();
      end
    end
  endtask

  task automatic apb_batch_begin();
    apb_complete();
    apb_posted   = 0;
    apb_issued   = 0;
    apb_finished = 0;
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data, output bit error);
    int entry;
    apb_complete();
    apb_post(1'b0, address, 32'h0);
    entry = apb_posted - 1;
    apb_complete();
    data  = apb_queue_rdata[entry];
    error = apb_queue_error[entry];
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data, output bit error);
    int entry;
    apb_complete();
    apb_post(1'b1, address, data);
    entry = apb_posted - 1;
    apb_complete();
    error = apb_queue_error[entry];
  endtask

  task automatic expect_read_body(logic [11:0] address, logic [31:0] expected, bit expected_error);
    logic [31:0] data;
    bit          error;
    bus_read(address, data, error);
    if (data !== expected || error !== expected_error) begin
      fail($sformatf("read of %h gave %h error %b, expected %h error %b",
                     address, data, error, expected, expected_error));
    end
  endtask

  task automatic expect_write_body(logic [11:0] address, logic [31:0] data, bit expected_error);
    bit error;
    bus_write(address, data, error);
    if (error !== expected_error) begin
      fail($sformatf("write of %h to %h gave error %b, expected %b", data, address, error, expected_error));
    end
  endtask

  // entry of the queue, checked once the batch is complete
  task automatic expect_entry(int entry, logic [31:0] expected, bit expected_error);
    string kind;
    kind = apb_queue_write[entry] ? "write" : "read";
    if (apb_queue_aborted[entry]) begin
      fail($sformatf("access %0d to %h was not completed", entry, apb_queue_address[entry]));
    end else if ((!apb_queue_write[entry] && apb_queue_rdata[entry] !== expected)
                 || apb_queue_error[entry] !== expected_error) begin
      fail($sformatf("%s of %h: rdata %h error %b, expected %h error %b",
                     kind, apb_queue_address[entry],
                     apb_queue_rdata[entry], apb_queue_error[entry], expected, expected_error));
    end
  endtask

  // ==========================================================================
  // Settings and counters
  // ==========================================================================

  logic [31:0] staged_value  [SETTING_COUNT];
  logic [31:0] working_value [SETTING_COUNT];
  bit          working_known = 1'b1;
  logic [31:0] counter_base  [COUNTER_COUNT];
  logic [31:0] snapshot_value[COUNTER_COUNT];
  logic [31:0] counter_visible [COUNTER_COUNT];
  bit          apply_kinds_used [6];

  task automatic reset_staged_values();
    for (int i = 0; i < setting_count; i++) begin
      staged_value[i] = setting_reset(i);
    end
  endtask

  task automatic reset_working_values();
    for (int i = 0; i < setting_count; i++) begin
      working_value[i] = setting_reset(i);
    end
    working_known = 1'b1;
  endtask

  function automatic int setting_index(logic [15:0] address);
    return (int'(address) - int'(ADDRESS_SETTINGS)) / 4;
  endfunction

  task automatic stage_setting_body(int index, logic [31:0] value);
    if (staged_value[index] != (value & setting_mask(index))) begin
      expect_write_body(setting_address(index), value, 1'b0);
      staged_value[index] = value & setting_mask(index);
    end
  endtask

  task automatic wait_control_idle_body(logic [31:0] bits);
    logic [31:0] data;
    bit          error;
    for (int poll = 0; poll < 40; poll++) begin
      bus_read(ADDRESS_CONTROL, data, error);
      if (error) begin
        fail("read of CONTROL gave apb_slverr");
      end
      if ((data & bits) == 0) begin
        return;
      end
    end
    fail($sformatf("CONTROL %h still busy after 40 reads", data));
  endtask

  task automatic apply_settings_body();
    expect_write_body(ADDRESS_CONTROL, CONTROL_APPLY, 1'b0);
    wait_control_idle_body(CONTROL_APPLY);
    for (int i = 0; i < setting_count; i++) begin
      working_value[i] = staged_value[i];
    end
    working_known = 1'b1;
  endtask

  // settings of the case from event 0, applied unless already at work
  task automatic prepare_settings_body();
    logic [31:0] wanted [SETTING_COUNT];
    bit          same;
    for (int i = 0; i < setting_count; i++) begin
      wanted[i] = setting_reset(i);
    end
    for (int entry = 0; entry < setting_total; entry++) begin
      if (setting_memory[entry][63:48] == 16'd0) begin
        wanted[setting_index(setting_memory[entry][47:32])] = setting_memory[entry][31:0];
      end
    end
    same = working_known;
    for (int i = 0; i < setting_count; i++) begin
      stage_setting_body(i, wanted[i]);
      if (working_value[i] != staged_value[i]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      apply_settings_body();
    end
  endtask

  task automatic stage_event_settings(int event_index);
    for (int entry = 0; entry < setting_total; entry++) begin
      if (int'(setting_memory[entry][63:48]) == event_index) begin
        stage_setting_body(setting_index(setting_memory[entry][47:32]), setting_memory[entry][31:0]);
      end
    end
  endtask

  // events of the case at which settings change, ascending
  function automatic int next_change(int after);
    int found;
    found = NEVER;
    for (int entry = 0; entry < setting_total; entry++) begin
      if (int'(setting_memory[entry][63:48]) > after && int'(setting_memory[entry][63:48]) < found) begin
        found = int'(setting_memory[entry][63:48]);
      end
    end
    return found;
  endfunction

  // Every counter is read back to back after one snapshot. CYCLES must lie
  // between the edge that completed the SNAPSHOT write and the read that
  // found it idle, counted from the release of rst_n.
  task automatic take_snapshot_body();
    int  written_cycle;
    int  idle_cycle;
    int  written_tracks;
    int  idle_tracks;
    int  written_trailers;
    expect_write_body(ADDRESS_CONTROL, CONTROL_SNAPSHOT, 1'b0);
    written_cycle    = apb_queue_cycle[apb_posted - 1];
    written_tracks   = apb_queue_tracks[apb_posted - 1];
    written_trailers = apb_queue_trailers[apb_posted - 1];
    wait_control_idle_body(CONTROL_SNAPSHOT);
    idle_cycle  = apb_queue_cycle[apb_posted - 1];
    idle_tracks = apb_queue_tracks[apb_posted - 1];
    apb_batch_begin();
    for (int i = 0; i < counter_count; i++) begin
      apb_post(1'b0, counter_address(i), 32'h0);
    end
    apb_complete();
    for (int i = 0; i < counter_count; i++) begin
      if (apb_queue_error[i] || apb_queue_aborted[i]) begin
        fail($sformatf("counter read of %h failed", counter_address(i)));
      end
      snapshot_value[i]  = apb_queue_rdata[i];
      counter_visible[i] = snapshot_value[i];
    end
    if (int'(snapshot_value[COUNTER_CYCLES]) > idle_cycle
        || int'(snapshot_value[COUNTER_CYCLES]) + 8 < written_cycle) begin
      fail($sformatf("CYCLES %0d outside the snapshot window %0d to %0d since rst_n",
                     snapshot_value[COUNTER_CYCLES], written_cycle, idle_cycle));
    end
    if (int'(snapshot_value[COUNTER_TRACKS] + snapshot_value[COUNTER_DROPPED]) > idle_tracks
        || int'(snapshot_value[COUNTER_TRACKS] + snapshot_value[COUNTER_DROPPED]) + 4 < written_tracks) begin
      fail($sformatf("TRACKS and DROPPED sum to %0d, while %0d to %0d tracks were taken in the snapshot window",
                     snapshot_value[COUNTER_TRACKS] + snapshot_value[COUNTER_DROPPED],
                     written_tracks, idle_tracks));
    end
    if (8 * longint'(snapshot_value[COUNTER_STEPS])
        > longint'(lanes) * (longint'(snapshot_value[COUNTER_CYCLES]) + 40)) begin
      fail($sformatf("STEPS %0d in %0d cycles: more than one step every 8 cycles per lane",
                     snapshot_value[COUNTER_STEPS], snapshot_value[COUNTER_CYCLES]));
    end
    if (int'(snapshot_value[COUNTER_EVENTS]) < written_trailers) begin
      fail($sformatf("EVENTS %0d under the %0d trailers given before the snapshot",
                     snapshot_value[COUNTER_EVENTS], written_trailers));
    end
  endtask

  task automatic check_case_counters_body();
    string names [7];
    names = '{"EVENTS", "TRACKS", "DROPPED", "PAIRS", "STEPS", "CANDIDATES", "REJECTED"};
    take_snapshot_body();
    for (int i = 0; i < 7; i++) begin
      if (snapshot_value[i] - counter_base[i] != case_counters[i]) begin
        fail($sformatf("%s: %s rose by %0d, expected %0d", case_name, names[i],
                       snapshot_value[i] - counter_base[i], case_counters[i]));
      end
    end
    for (int i = 0; i < counter_count; i++) begin
      counter_base[i] = snapshot_value[i];
    end
  endtask

  task automatic clear_counter_base();
    for (int i = 0; i < counter_count; i++) begin
      counter_base[i] = 32'h0;
    end
  endtask

  function automatic bit address_listed(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return word == 0 || word == 1 || (word >= 4 && word <= 19) || (word >= 32 && word <= 39);
  endfunction

  // a read of a listed register, with no apply or snapshot busy
  function automatic logic [31:0] register_expected(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word == 0) begin
      return {28'h5630460, 4'(lanes)};
    end
    if (word >= 4 && word <= 19) begin
      return staged_value[word - 4];
    end
    if (word >= 32 && word <= 39) begin
      return counter_visible[word - 32];
    end
    return 32'h0;
  endfunction

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_tracks_taken(int count, int timeout);
    longint start;
    start = clk_cycles;
    while (tracks_taken < count) begin
      @(negedge clk);
      if (clk_cycles - start > longint'(timeout)) begin
        fail($sformatf("%s: %0d of %0d tracks taken in %0d cycles", case_name, tracks_taken, count, timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_case_done(int timeout);
    longint start;
    start = clk_cycles;
    while (!score_done) begin
      @(negedge clk);
      if (clk_cycles - start > longint'(timeout)) begin
        fail($sformatf("%s: %0d of %0d events given in %0d cycles", case_name, score_event,
                       record_events, timeout));
        finish_run();
      end
    end
  endtask

  // one event of a single track with q/pT zero, dropped whatever the
  // settings, so that its trailer is known
  task automatic load_marker_body();
    logic [127:0] word;
    word            = random_track_word();
    word[123:108]   = 16'h0;
    case_name       = "marker";
    track_memory[0] = {3'b000, 1'b1, word};
    track_memory[1] = {132{1'b1}};
    track_total     = 1;
    track_events    = 1;
    track_event_first[0] = 0;
    track_event_first[1] = 1;
    record_memory[0]     = 64'h8000_0000_0000_0080;
    record_seen[0]       = 1'b0;
    record_total         = 1;
    record_events        = 1;
    record_first[0]      = 0;
    record_candidates[0] = 0;
    setting_total        = 0;
    for (int i = 0; i < 7; i++) begin
      case_counters[i] = 32'h0;
    end
    case_counters[COUNTER_EVENTS]  = 32'd1;
    case_counters[COUNTER_DROPPED] = 32'd1;
  endtask

  // true when the loaded case runs at the reset settings from event 0
  function automatic bit case_at_reset_settings();
    for (int entry = 0; entry < setting_total; entry++) begin
      if (setting_memory[entry][63:48] == 16'd0
          && (setting_memory[entry][31:0] & setting_mask(setting_index(setting_memory[entry][47:32])))
             != setting_reset(setting_index(setting_memory[entry][47:32]))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic arm_traffic(int sink, int gap_percent, int limit, int base);
    score_active       = 1'b1;
    score_ignore       = 1'b0;
    score_done         = 1'b0;
    score_event        = 0;
    score_candidates   = 0;
    score_event_base   = base;
    sink_mode          = sink;
    track_gap_percent  = gap_percent;
    track_next         = 0;
    track_limit        = limit;
    tracks_taken       = 0;
    track_events_taken = 0;
    track_run          = 1'b1;
    track_presenting   = 1'b0;
  endtask

  task automatic start_traffic(int sink, int gap_percent, int limit);
    @(negedge clk);
    arm_traffic(sink, gap_percent, limit, trailers_since_core_reset);
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    track_run    = 1'b0;
    score_active = 1'b0;
  endtask

  // The write of APPLY for a change at event e lands while event e - 1 is
  // loaded, and the source holds event e until the apply has returned to
  // idle, so that a short event cannot let the next one in before the core
  // has seen the request. Kinds 0 to 4 pause the source after 1, 2, half, all
  // but one and all tracks of event e - 1 for the write, kind 5 lets the
  // stream run through it, and kind 2 applies twice.
  task automatic change_settings_body(int event_index, int kind);
    int first;
    int length;
    int step;
    first  = track_event_first[event_index - 1];
    length = track_event_first[event_index] - first;
    case (kind)
      0:       step = 1;
      1:       step = 2;
      2:       step = length / 2;
      3:       step = length - 1;
      4:       step = length;
      default: step = -1;
    endcase
    if (step >= 0) begin
      step = (step < 1) ? 1 : ((step > length) ? length : step);
      @(negedge clk);
      track_limit = first + step;
    end else begin
      @(negedge clk);
      track_limit = track_event_first[event_index];
    end
    stage_event_settings(event_index);
    if (step >= 0) begin
      wait_tracks_taken(first + step, 400000);
    end else begin
      wait_tracks_taken(first + 1, 400000);
      wait_cycles(random_below(length));
    end
    note($sformatf("apply for event %0d after %0d tracks of event %0d", event_index,
                   tracks_taken - first, event_index - 1));

    // a first apply of other values, which the second must replace
    if (kind == 2) begin
      for (int i = 0; i < setting_count; i++) begin
        stage_setting_body(i, staged_value[i] ^ 32'h5);
      end
      expect_write_body(ADDRESS_CONTROL, CONTROL_APPLY, 1'b0);
      wait_control_idle_body(CONTROL_APPLY);
      for (int i = 0; i < setting_count; i++) begin
        stage_setting_body(i, staged_value[i] ^ 32'h5);
      end
    end

    expect_write_body(ADDRESS_CONTROL, CONTROL_APPLY, 1'b0);
    @(negedge clk);
    track_limit = track_event_first[event_index];
    wait_control_idle_body(CONTROL_APPLY);
    for (int i = 0; i < setting_count; i++) begin
      working_value[i] = staged_value[i];
    end
  endtask

  // one case from an idle engine, with its settings and counters
  task automatic run_case_body(string name, int sink, int gap_percent, int timeout, int first_kind);
    int change;
    int kind;
    load_case(name);
    prepare_settings();
    change = next_change(0);
    start_traffic(sink, gap_percent, (change == NEVER) ? track_total : track_event_first[change]);
    kind = first_kind;
    while (change != NEVER) begin
      change_settings(change, kind);
      apply_kinds_used[kind] = 1'b1;
      change = next_change(change);
      if (kind < 5) begin
        kind = (kind + 1) % 6;
      end
    end
    @(negedge clk);
    track_limit = track_total;
    wait_case_done(timeout);
    stop_traffic();
    check_case_counters();
  endtask

  // Each event waits for the trailer of the one before and starts on a core
  // cycle whose residue modulo 4 is its index, so that events of one length
  // end in every phase of the selection unit's four-cycle slot.
  task automatic run_paced_case_body(string name, int timeout);
    longint start;
    load_case(name);
    prepare_settings();
    start_traffic(SINK_READY, 0, 0);
    start = clk_cycles;
    for (int event_index = 0; event_index < track_events; event_index++) begin
      while (score_event < event_index) begin
        @(negedge clk);
        if (clk_cycles - start > longint'(timeout)) begin
          fail($sformatf("%s: no trailer for event %0d in %0d cycles", case_name, event_index - 1, timeout));
          finish_run();
        end
      end
      if (event_index > 0 && next_change(event_index - 1) == event_index) begin
        change_settings(event_index, 4);
      end
      @(negedge clk);
      while (clk_cycles % 4 != event_index % 4) begin
        @(negedge clk);
      end
      track_limit = track_event_first[event_index + 1];
    end
    wait_case_done(timeout);
    stop_traffic();
    check_case_counters();
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  int  core_reset_cycles = 100;
  real reset_started     = 0.0;

  task automatic release_resets_initial();
    core_reset_cycles = int'($ceil((8.0 * PCLK_PERIOD_NS) / clk_period_ns));
    if (core_reset_cycles < 100) begin
      core_reset_cycles = 100;
    end
    fork
      begin
        repeat (8) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
      begin
        while (core_reset_edges < core_reset_cycles) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
    join
    wait_cycles(CORE_READY_EDGES + 2);
    reset_staged_values();
    reset_working_values();
    clear_counter_base();
    for (int i = 0; i < counter_count; i++) begin
      counter_visible[i] = 32'h0;
    end
    for (int kind = 0; kind < 6; kind++) begin
      apply_kinds_used[kind] = 1'b0;
    end
    monitors_armed = 1'b1;
  endtask

  // the counters as a snapshot cut by rst_n left them: all from before the
  // reset or all from after it
  task automatic check_cut_snapshot_body(int written_cycle, int reset_cycle);
    int          entry;
    int          idle_cycle;
    logic [31:0] value [COUNTER_COUNT];
    bit          copy_after;
    bit          copy_before;
    string       side;
    idle_cycle = core_release_edges;
    apb_batch_begin();
    for (int i = 0; i < counter_count; i++) begin
      apb_post(1'b0, counter_address(i), 32'h0);
    end
    apb_complete();
    for (int i = 0; i < counter_count; i++) begin
      value[i] = apb_queue_rdata[i];
    end
    copy_after  = int'(value[COUNTER_CYCLES]) <= idle_cycle && value[COUNTER_EVENTS] == 0
                  && value[COUNTER_PAIRS] == 0 && value[COUNTER_STEPS] == 0
                  && value[COUNTER_CANDIDATES] == 0 && value[COUNTER_REJECTED] == 0;
    copy_before = int'(value[COUNTER_CYCLES]) + 8 >= written_cycle
                  && int'(value[COUNTER_CYCLES]) <= reset_cycle + CORE_READY_LOW_EDGE;
    side = copy_after ? "after" : "before";
    note($sformatf("snapshot cut by rst_n reads the copy from %s the reset (CYCLES %0d)",
                   side, value[COUNTER_CYCLES]));
    if (!copy_after && !copy_before) begin
      fail($sformatf("snapshot cut by rst_n reads CYCLES %0d EVENTS %0d STEPS %0d: neither the copy before the reset (%0d to %0d) nor one after it",
                     value[COUNTER_CYCLES], value[COUNTER_EVENTS], value[COUNTER_STEPS],
                     written_cycle, reset_cycle));
    end
    for (int i = 0; i < counter_count; i++) begin
      counter_visible[i] = value[i];
    end
  endtask

  // every register as the bench expects it, read back to back
  task automatic check_all_registers_body();
    apb_batch_begin();
    apb_post(1'b0, ADDRESS_ID, 32'h0);
    apb_post(1'b0, ADDRESS_CONTROL, 32'h0);
    for (int i = 0; i < setting_count; i++) begin
      apb_post(1'b0, setting_address(i), 32'h0);
    end
    for (int i = 0; i < counter_count; i++) begin
      apb_post(1'b0, counter_address(i), 32'h0);
    end
    apb_complete();
    for (int entry = 0; entry < apb_posted; entry++) begin
      expect_entry(entry, register_expected(apb_queue_address[entry]), 1'b0);
    end
  endtask

  // rst_n, alone or with presetn, at an offset into the small case or after
  // a write of CONTROL, then an access on the first cycle after each reset.
  // Offset 0 into the case puts its first track on the first edge after the
  // reset pin falls, and each offset moves the discarded window one track.
  task automatic core_reset_iteration_body(int offset, bit both, logic [31:0] control_bits, bit poison);
    int          sink;
    bit          small_first;
    int          written_cycle;
    int          reset_cycle;
    int          index;
    logic [31:0] value;

    // traffic from a random state, under other settings when poisoned
    sink = random_below(4);
    load_case("small");
    small_first = case_at_reset_settings();
    prepare_settings();
    if (poison) begin
      stage_setting(5, 32'h0);
      apply_settings();
    end
    start_traffic(sink, (control_bits != 0) ? random_below(2) * 30 : 0, track_total);
    score_ignore  = poison;
    written_cycle = 0;
    if (control_bits != 0) begin
      wait_tracks_taken(1, 20000);
      wait_cycles(random_below(16));
      expect_write(ADDRESS_CONTROL, control_bits, 1'b0);
      written_cycle = apb_queue_cycle[apb_posted - 1];
    end
    wait_cycles(offset);

    // reset, clear of a pclk edge when presetn goes with it
    @(negedge clk);
    while (both && on_pclk_edge()) begin
      @(negedge clk);
    end
    reset_cycle   = core_release_edges;
    reset_started = $realtime;
    rst_n         = 1'b0;
    if (both) begin
      presetn = 1'b0;
    end

    // next traffic once trk_ready has closed, offered from the first cycle
    while (core_reset_edges < CORE_READY_LOW_EDGE) begin
      @(negedge clk);
    end
    track_run    = 1'b0;
    score_active = 1'b0;
    reset_working_values();
    clear_counter_base();
    if (both) begin
      reset_staged_values();
      for (int i = 0; i < counter_count; i++) begin
        counter_visible[i] = 32'h0;
      end
    end
    if (small_first) begin
      load_case("small");
    end else begin
      load_marker();
    end
    arm_traffic(random_sink(), 0, track_total, 0);

    // APB in the reset: alive under rst_n alone, first cycle after presetn
    index = random_below(SETTING_COUNT);
    value = random_word();
    if (both) begin
      apb_batch_begin();
      apb_on_ready = 1'b1;
      apb_post(1'b1, setting_address(index), value);
      apb_post(1'b0, setting_address(index), 32'h0);
    end else begin
      expect_read(ADDRESS_ID, {28'h5630460, 4'(lanes)}, 1'b0);
    end

    core_ready_promised = (control_bits & CONTROL_APPLY) == 0;
    fork
      begin
        if (both) begin
          #(reset_started + 8.0 * PCLK_PERIOD_NS - $realtime);
          presetn = 1'b1;
        end
      end
      begin
        while (core_reset_edges < core_reset_cycles) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
    join

    // first accesses
    wait_tracks_taken(1, CORE_READY_EDGES + 40);
    if (both) begin
      apb_complete();
      expect_entry(0, 32'h0, 1'b0);
      staged_value[index] = value & setting_mask(index);
      expect_entry(1, staged_value[index], 1'b0);
      check_all_registers();
    end
    core_ready_promised = 1'b0;
    if (control_bits != 0) begin
      wait_control_idle(control_bits);
      if (!both && (control_bits & CONTROL_SNAPSHOT) != 0) begin
        check_cut_snapshot(written_cycle, reset_cycle);
      end
      if (!both && (control_bits & CONTROL_APPLY) != 0 && !small_first) begin
        working_known = 1'b0;
      end
    end
    wait_case_done(200000);
    stop_traffic();
    check_case_counters();
    if (!small_first) begin
      run_case_body("small", random_sink(), 0, 200000, 5);
    end
  endtask

  // presetn alone while the small case runs, at an offset into an APB
  // access (mode 0) or after a write of APPLY (1) or SNAPSHOT (2)
  task automatic apb_reset_iteration_body(int mode, int offset);
    int          index;
    logic [31:0] value;
    string       outcome;

    load_case("small");
    prepare_settings();
    start_traffic(random_sink(), random_below(2) * 30, track_total);
    wait_tracks_taken(1 + random_below(track_total), 40000);
    apb_complete();

    if (mode == 0) begin
      apb_hold = 1'b1;
      apb_batch_begin();
      index = random_below(SETTING_COUNT);
      apb_post(random_bit(), setting_address(index), random_word());
      @(posedge pclk);
      #1;
      if (offset < 0) begin
        reset_started = $realtime;
        presetn       = 1'b0;
        repeat (-offset) begin
          @(posedge pclk);
          #1;
        end
        apb_hold = 1'b0;
      end else begin
        apb_hold = 1'b0;
        repeat (offset) begin
          @(posedge pclk);
          #1;
        end
        reset_started = $realtime;
        presetn       = 1'b0;
      end
    end else begin
      expect_write(ADDRESS_CONTROL, (mode == 1) ? CONTROL_APPLY : CONTROL_SNAPSHOT, 1'b0);
      repeat (offset) begin
        @(posedge pclk);
      end
      #1;
      reset_started = $realtime;
      presetn       = 1'b0;
    end

    // first access after the reset, posted while it lasts
    apb_complete();
    if (mode == 0) begin
      outcome = apb_queue_aborted[0] ? "not completed" : "completed";
      note($sformatf("presetn %0d cycles from the setup phase: the access was %s", offset, outcome));
    end
    index = random_below(SETTING_COUNT);
    value = random_word();
    apb_batch_begin();
    apb_on_ready = 1'b1;
    apb_post(1'b1, setting_address(index), value);
    apb_post(1'b0, setting_address(index), 32'h0);
    #(reset_started + 8.0 * PCLK_PERIOD_NS - $realtime);
    presetn = 1'b1;
    apb_complete();
    reset_staged_values();
    for (int i = 0; i < counter_count; i++) begin
      counter_visible[i] = 32'h0;
    end
    expect_entry(0, 32'h0, 1'b0);
    staged_value[index] = value & setting_mask(index);
    expect_entry(1, staged_value[index], 1'b0);
    check_all_registers();

    // the core went on under its working set
    wait_case_done(200000);
    stop_traffic();
    check_case_counters();
  endtask

  // ==========================================================================
  // Operation processes
  // ==========================================================================

  // A task is inlined at every call and a loop of constant length unrolled
  // by Verilator, which made the bench alone over ten megabytes of C++.
  // Each operation that waits therefore runs in one of two processes and is
  // called through a short stub, and loops around waits run to variables.

  localparam int OPERATION_LOAD_CASE       = 1;
  localparam int OPERATION_LOAD_MARKER     = 2;
  localparam int OPERATION_PREPARE         = 3;
  localparam int OPERATION_STAGE           = 4;
  localparam int OPERATION_APPLY           = 5;
  localparam int OPERATION_WAIT_IDLE       = 6;
  localparam int OPERATION_SNAPSHOT        = 7;
  localparam int OPERATION_CASE_COUNTERS   = 8;
  localparam int OPERATION_ALL_REGISTERS   = 9;
  localparam int OPERATION_CUT_SNAPSHOT    = 10;
  localparam int OPERATION_CHANGE_SETTINGS = 11;
  localparam int OPERATION_EXPECT_READ     = 12;
  localparam int OPERATION_EXPECT_WRITE    = 13;

  localparam int SEQUENCE_RUN_CASE         = 1;
  localparam int SEQUENCE_CORE_RESET       = 2;
  localparam int SEQUENCE_APB_RESET        = 3;
  localparam int SEQUENCE_PACED_CASE       = 4;

  int          operation_request  = 0;
  string       operation_text     = "";
  int          operation_integer [5];
  logic [31:0] operation_word    [2];
  int          sequence_request   = 0;
  string       sequence_text      = "";
  int          sequence_integer  [5];
  logic [31:0] sequence_word      = '0;

  always begin
    wait (operation_request != 0);
    case (operation_request)
      OPERATION_LOAD_CASE:       load_case_body(operation_text);
      OPERATION_LOAD_MARKER:     load_marker_body();
      OPERATION_PREPARE:         prepare_settings_body();
      OPERATION_STAGE:           stage_setting_body(operation_integer[0], operation_word[0]);
      OPERATION_APPLY:           apply_settings_body();
      OPERATION_WAIT_IDLE:       wait_control_idle_body(operation_word[0]);
      OPERATION_SNAPSHOT:        take_snapshot_body();
      OPERATION_CASE_COUNTERS:   check_case_counters_body();
      OPERATION_ALL_REGISTERS:   check_all_registers_body();
      OPERATION_CUT_SNAPSHOT:    check_cut_snapshot_body(operation_integer[0], operation_integer[1]);
      OPERATION_CHANGE_SETTINGS: change_settings_body(operation_integer[0], operation_integer[1]);
      OPERATION_EXPECT_READ:     expect_read_body(12'(operation_integer[0]), operation_word[0],
                                                  operation_integer[1] != 0);
      OPERATION_EXPECT_WRITE:    expect_write_body(12'(operation_integer[0]), operation_word[0],
                                                   operation_integer[1] != 0);
      default:                   fail($sformatf("unknown operation %0d", operation_request));
    endcase
    operation_request = 0;
  end

  always begin
    wait (sequence_request != 0);
    case (sequence_request)
      SEQUENCE_RUN_CASE:   run_case_body(sequence_text, sequence_integer[0], sequence_integer[1],
                                         sequence_integer[2], sequence_integer[3]);
      SEQUENCE_CORE_RESET: core_reset_iteration_body(sequence_integer[0], sequence_integer[1] != 0,
                                                     sequence_word, sequence_integer[2] != 0);
      SEQUENCE_APB_RESET:  apb_reset_iteration_body(sequence_integer[0], sequence_integer[1]);
      SEQUENCE_PACED_CASE: run_paced_case_body(sequence_text, sequence_integer[0]);
      default:             fail($sformatf("unknown sequence %0d", sequence_request));
    endcase
    sequence_request = 0;
  end

  task automatic call_operation(int code);
    operation_request = code;
    wait (operation_request == 0);
  endtask

  task automatic call_sequence(int code);
    sequence_request = code;
    wait (sequence_request == 0);
  endtask

  task automatic load_case(string name);
    operation_text = name;
    call_operation(OPERATION_LOAD_CASE);
  endtask

  task automatic load_marker();
    call_operation(OPERATION_LOAD_MARKER);
  endtask

  task automatic prepare_settings();
    call_operation(OPERATION_PREPARE);
  endtask

  task automatic stage_setting(int index, logic [31:0] value);
    operation_integer[0] = index;
    operation_word[0]    = value;
    call_operation(OPERATION_STAGE);
  endtask

  task automatic apply_settings();
    call_operation(OPERATION_APPLY);
  endtask

  task automatic wait_control_idle(logic [31:0] bits);
    operation_word[0] = bits;
    call_operation(OPERATION_WAIT_IDLE);
  endtask

  task automatic take_snapshot();
    call_operation(OPERATION_SNAPSHOT);
  endtask

  task automatic check_case_counters();
    call_operation(OPERATION_CASE_COUNTERS);
  endtask

  task automatic check_all_registers();
    call_operation(OPERATION_ALL_REGISTERS);
  endtask

  task automatic check_cut_snapshot(int written_cycle, int reset_cycle);
    operation_integer[0] = written_cycle;
    operation_integer[1] = reset_cycle;
    call_operation(OPERATION_CUT_SNAPSHOT);
  endtask

  task automatic change_settings(int event_index, int kind);
    operation_integer[0] = event_index;
    operation_integer[1] = kind;
    call_operation(OPERATION_CHANGE_SETTINGS);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, bit expected_error);
    operation_integer[0] = int'(address);
    operation_integer[1] = int'(expected_error);
    operation_word[0]    = expected;
    call_operation(OPERATION_EXPECT_READ);
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit expected_error);
    operation_integer[0] = int'(address);
    operation_integer[1] = int'(expected_error);
    operation_word[0]    = data;
    call_operation(OPERATION_EXPECT_WRITE);
  endtask

  task automatic run_case(string name, int sink, int gap_percent, int timeout, int first_kind);
    sequence_text       = name;
    sequence_integer[0] = sink;
    sequence_integer[1] = gap_percent;
    sequence_integer[2] = timeout;
    sequence_integer[3] = first_kind;
    call_sequence(SEQUENCE_RUN_CASE);
  endtask

  task automatic run_paced_case(string name, int timeout);
    sequence_text       = name;
    sequence_integer[0] = timeout;
    call_sequence(SEQUENCE_PACED_CASE);
  endtask

  task automatic core_reset_iteration(int offset, bit both, logic [31:0] control_bits, bit poison);
    sequence_integer[0] = offset;
    sequence_integer[1] = int'(both);
    sequence_integer[2] = int'(poison);
    sequence_word       = control_bits;
    call_sequence(SEQUENCE_CORE_RESET);
  endtask

  task automatic apb_reset_iteration(int mode, int offset);
    sequence_integer[0] = mode;
    sequence_integer[1] = offset;
    call_sequence(SEQUENCE_APB_RESET);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic read_identity();
    logic [31:0] data;
    bit          error;
    bus_read(ADDRESS_ID, data, error);
    if (error || data[31:4] != 28'h5630460 || (data[3:0] != 4'd1 && data[3:0] != 4'd2)) begin
      fail($sformatf("ID reads %h error %b", data, error));
      finish_run();
    end
    lanes = int'(data[3:0]);
    note($sformatf("ID %h, %0d lanes", data, lanes));
  endtask

  // The workload case holds six events of 46 tracks and 1,588 to 1,889
  // steps each (a step fills one slot, so about 13,600 cycles an event at
  // one lane), against the drain of at most 27 slots at each boundary (63
  // at two lanes). Step slots are counted from the first trailer, once both
  // bank sets and the pair FIFO are filled, to the last one. Each snapshot
  // follows its trailer by the same APB latency, which cancels.
  task automatic test_workload();
    logic [31:0] first_steps;
    logic [31:0] first_cycles;
    real         use_pct;
    load_case("workload");
    prepare_settings();
    start_traffic(SINK_READY, 0, track_total);
    while (trailers_received < 1) begin
      @(negedge clk);
    end
    take_snapshot();
    first_steps  = snapshot_value[COUNTER_STEPS];
    first_cycles = snapshot_value[COUNTER_CYCLES];
    note($sformatf("first trailer: STEPS %0d CYCLES %0d EVENTS %0d", first_steps, first_cycles,
                   snapshot_value[COUNTER_EVENTS]));
    wait_case_done(4000000);
    stop_traffic();
    check_case_counters();
    if (snapshot_value[COUNTER_CYCLES] == first_cycles) begin
      fail("no cycles between the workload snapshots");
      return;
    end
    use_pct = 100.0 * 8.0 * real'(snapshot_value[COUNTER_STEPS] - first_steps)
              / (real'(lanes) * real'(snapshot_value[COUNTER_CYCLES] - first_cycles));
    note($sformatf("%0d steps in %0d cycles after the first trailer",
                   snapshot_value[COUNTER_STEPS] - first_steps,
                   snapshot_value[COUNTER_CYCLES] - first_cycles));
    $display("FIGURE step_slot_use_pct %0.2f", use_pct);
  endtask

  task automatic test_backpressure();
    run_case("mixed", SINK_RANDOM, 25, 800000, 5);
    run_case("small", SINK_SPARSE, 50, 400000, 5);
  endtask

  task automatic test_limits();
    run_case("limits", SINK_READY, 0, 2000000, 5);
    run_case("mixed", SINK_READY, 0, 800000, 5);
    run_case("corners", SINK_READY, 0, 800000, 5);
    run_paced_case("edges", 200000);
  endtask

  // Each pass over the apply case starts at the next unused pause position,
  // until every position has had its write.
  task automatic test_apply();
    int kind;
    kind = 0;
    for (int pass = 0; pass < 6 && kind < 6; pass++) begin
      run_case("apply", SINK_READY, 0, 800000, kind);
      while (kind < 6 && apply_kinds_used[kind]) begin
        kind++;
      end
    end
    if (kind < 6) begin
      fail("the apply case leaves apply positions unused");
    end
  endtask

  // With the output stalled, the records written must reach the FIFO room
  // and stop there, the held record must stay offered, and every record
  // must follow once the output runs again.
  task automatic test_fifo_full();
    int written;
    int previous;
    int idle;
    load_case("fifo_full");
    if (record_total < 260) begin
      fail($sformatf("fifo_full gives %0d records, too few to fill the result FIFO", record_total));
      return;
    end
    prepare_settings();
    start_traffic(SINK_STALLED, 0, track_total);
    previous = -1;
    for (int poll = 0; poll < 200; poll++) begin
      wait_cycles(400);
      take_snapshot();
      written = int'(snapshot_value[COUNTER_EVENTS] - counter_base[COUNTER_EVENTS]
                     + snapshot_value[COUNTER_CANDIDATES] - counter_base[COUNTER_CANDIDATES]);
      if (written == previous && written >= 256) begin
        break;
      end
      previous = written;
    end
    note($sformatf("%0d records held with the output stalled, trk_ready %b", written, trk_ready));
    if (written != previous || written < 256) begin
      fail($sformatf("records written under a stalled output: %0d, then %0d", previous, written));
    end
    if (records_received != 0) begin
      fail("records taken while res_ready was low");
    end
    // drain at one record a cycle, less one idle cycle per FIFO write
    previous = written;
    @(negedge clk);
    sink_mode         = SINK_READY;
    drain_idle_cycles = 0;
    while (records_received < 256) begin
      @(negedge clk);
    end
    idle = drain_idle_cycles;
    @(negedge clk);
    sink_mode = SINK_RANDOM;
    take_snapshot();
    written = int'(snapshot_value[COUNTER_EVENTS] - counter_base[COUNTER_EVENTS]
                   + snapshot_value[COUNTER_CANDIDATES] - counter_base[COUNTER_CANDIDATES]);
    note($sformatf("256 records drained with %0d idle cycles, %0d records written meanwhile or since",
                   idle, written - previous));
    if (idle > written - previous + 8) begin
      fail($sformatf("%0d idle cycles draining 256 records, with at most %0d FIFO writes",
                     idle, written - previous));
    end
    wait_case_done(2000000);
    stop_traffic();
    check_case_counters();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first_cycles;
    logic [11:0] address;
    int          pick;

    // reset values, counters before any snapshot included
    check_all_registers();

    // write, then read at once: ones, zeros and random values, with the low
    // address bits of the write set
    for (int i = 0; i < setting_count; i++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        value = (pattern == 0) ? 32'hFFFF_FFFF : ((pattern == 1) ? 32'h0 : random_word());
        apb_batch_begin();
        apb_post(1'b1, setting_address(i) | 12'(pattern), value);
        apb_post(1'b0, setting_address(i), 32'h0);
        apb_complete();
        staged_value[i] = value & setting_mask(i);
        expect_entry(0, 32'h0, 1'b0);
        expect_entry(1, staged_value[i], 1'b0);
      end
    end

    // back-to-back reads of different registers
    apb_batch_begin();
    for (int n = 0; n < 40; n++) begin
      pick = random_below(2 + SETTING_COUNT + COUNTER_COUNT);
      address = (pick < 2) ? 12'(4 * pick)
              : ((pick < 2 + SETTING_COUNT) ? setting_address(pick - 2)
                                            : counter_address(pick - 2 - SETTING_COUNT));
      apb_post(1'b0, address | 12'(random_below(4)), 32'h0);
    end
    apb_complete();
    for (int entry = 0; entry < apb_posted; entry++) begin
      expect_entry(entry, register_expected(apb_queue_address[entry]), 1'b0);
    end

    // unlisted and read-only addresses
    for (int n = 0; n < 24; n++) begin
      case (n)
        0:       address = 12'h008;
        1:       address = 12'h00C;
        2:       address = 12'h050;
        3:       address = 12'h07C;
        4:       address = 12'h0A0;
        5:       address = 12'h0FC;
        6:       address = 12'h100;
        7:       address = 12'h810;
        8:       address = 12'h410;
        9:       address = 12'h884;
        10:      address = 12'hFFC;
        default: begin
          address = 12'(random_word());
          while (address_listed(address)) begin
            address = 12'(random_word());
          end
        end
      endcase
      apb_batch_begin();
      apb_post(1'b0, address, 32'h0);
      apb_post(1'b1, address, random_word());
      apb_complete();
      expect_entry(0, 32'h0, 1'b1);
      expect_entry(1, 32'h0, 1'b1);
    end
    apb_batch_begin();
    apb_post(1'b1, ADDRESS_ID, random_word());
    for (int i = 0; i < counter_count; i++) begin
      apb_post(1'b1, counter_address(i), random_word());
    end
    apb_complete();
    for (int entry = 0; entry < apb_posted; entry++) begin
      expect_entry(entry, 32'h0, 1'b1);
    end
    check_all_registers();

    // apply busy: CONTROL reads it, settings and APPLY writes are refused
    apb_batch_begin();
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_APPLY);
    apb_post(1'b0, ADDRESS_CONTROL, 32'h0);
    apb_complete();
    expect_entry(0, 32'h0, 1'b0);
    expect_entry(1, CONTROL_APPLY, 1'b0);
    wait_control_idle(CONTROL_APPLY);
    for (int i = 0; i < setting_count; i++) begin
      apb_batch_begin();
      apb_post(1'b1, ADDRESS_CONTROL, CONTROL_APPLY);
      apb_post(1'b1, setting_address(i), ~staged_value[i]);
      apb_complete();
      expect_entry(0, 32'h0, 1'b0);
      expect_entry(1, 32'h0, 1'b1);
      wait_control_idle(CONTROL_APPLY);
    end
    check_all_registers();
    apb_batch_begin();
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_APPLY);
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_APPLY);
    apb_complete();
    expect_entry(0, 32'h0, 1'b0);
    expect_entry(1, 32'h0, 1'b1);
    wait_control_idle(CONTROL_APPLY);

    // snapshot busy: SNAPSHOT writes refused, settings taken
    apb_batch_begin();
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT);
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT);
    apb_post(1'b1, setting_address(2), 32'h0000_1234);
    apb_post(1'b0, setting_address(2), 32'h0);
    apb_complete();
    staged_value[2] = 32'h0000_1234;
    expect_entry(0, 32'h0, 1'b0);
    expect_entry(1, 32'h0, 1'b1);
    expect_entry(2, 32'h0, 1'b0);
    expect_entry(3, staged_value[2], 1'b0);
    wait_control_idle(CONTROL_SNAPSHOT);

    // both at once, and a snapshot started while an apply is busy
    apb_batch_begin();
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_APPLY | CONTROL_SNAPSHOT);
    apb_post(1'b0, ADDRESS_CONTROL, 32'h0);
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_APPLY | CONTROL_SNAPSHOT);
    apb_complete();
    expect_entry(0, 32'h0, 1'b0);
    expect_entry(1, CONTROL_APPLY | CONTROL_SNAPSHOT, 1'b0);
    expect_entry(2, 32'h0, 1'b1);
    wait_control_idle(CONTROL_APPLY | CONTROL_SNAPSHOT);
    apb_batch_begin();
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_APPLY);
    apb_post(1'b1, ADDRESS_CONTROL, CONTROL_SNAPSHOT);
    apb_post(1'b0, ADDRESS_CONTROL, 32'h0);
    apb_complete();
    expect_entry(0, 32'h0, 1'b0);
    expect_entry(1, 32'h0, 1'b0);
    if ((apb_queue_rdata[2] & CONTROL_SNAPSHOT) == 0) begin
      fail($sformatf("CONTROL reads %h right after a snapshot was started", apb_queue_rdata[2]));
    end
    wait_control_idle(CONTROL_APPLY | CONTROL_SNAPSHOT);
    for (int i = 0; i < setting_count; i++) begin
      working_value[i] = staged_value[i];
    end

    // writes that start nothing
    expect_write(ADDRESS_CONTROL, 32'h0, 1'b0);
    expect_write(ADDRESS_CONTROL, 32'hFFFF_FFFC, 1'b0);
    expect_read(ADDRESS_CONTROL, 32'h0, 1'b0);

    // counters hold the last snapshot
    take_snapshot();
    first_cycles = snapshot_value[COUNTER_CYCLES];
    wait_cycles(500);
    check_all_registers();
    take_snapshot();
    if (snapshot_value[COUNTER_CYCLES] - first_cycles < 500) begin
      fail($sformatf("CYCLES rose by %0d over 500 cycles", snapshot_value[COUNTER_CYCLES] - first_cycles));
    end
    check_all_registers();

    // the settings still reach the core
    run_case("small", SINK_RANDOM, 10, 200000, 5);
  endtask

  task automatic test_reset_core();
    int burst;
    load_case("small");
    burst = track_total + 2;
    for (int offset = 0; offset <= burst; offset++) begin
      core_reset_iteration(offset, 1'b0, 32'h0, offset % 2 == 1);
    end
    for (int n = 0; n < 3; n++) begin
      core_reset_iteration(burst + random_below(1500), 1'b0, 32'h0, 1'b0);
    end
    for (int offset = 0; offset <= 60; offset += 4) begin
      core_reset_iteration(offset, 1'b0, CONTROL_APPLY | CONTROL_SNAPSHOT, 1'b0);
    end
    core_reset_iteration(random_below(60), 1'b0, CONTROL_APPLY, 1'b0);
    core_reset_iteration(random_below(60), 1'b0, CONTROL_SNAPSHOT, 1'b0);
  endtask

  task automatic test_reset_apb();
    for (int offset = -4; offset <= 1; offset++) begin
      apb_reset_iteration(0, offset);
    end
    for (int offset = 0; offset <= 7; offset++) begin
      apb_reset_iteration(1, offset);
      apb_reset_iteration(2, offset);
    end
  endtask

  task automatic test_reset_both();
    int burst;
    load_case("small");
    burst = track_total + 2;
    for (int offset = 0; offset <= burst; offset += 2) begin
      core_reset_iteration(offset + random_below(2), 1'b1, 32'h0, 1'b0);
    end
    core_reset_iteration(burst + random_below(1500), 1'b1, 32'h0, 1'b0);
    for (int offset = 0; offset <= 60; offset += 6) begin
      core_reset_iteration(offset, 1'b1, CONTROL_APPLY | CONTROL_SNAPSHOT, 1'b0);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);
    plusarg_found = $value$plusargs("test=%s", test_name);
    plusarg_found = $value$plusargs("seed=%d", seed);
    plusarg_found = $value$plusargs("period_ns=%f", clk_period_ns);
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    release_resets_initial();
    read_identity();
    if (test_name == "workload") begin
      watchdog_limit = 4000000;
      test_workload();
    end else if (test_name == "backpressure") begin
      watchdog_limit = 2000000;
      test_backpressure();
    end else if (test_name == "registers") begin
      watchdog_limit = 400000;
      test_registers();
    end else if (test_name == "apply") begin
      watchdog_limit = 3000000;
      test_apply();
    end else if (test_name == "limits") begin
      watchdog_limit = 4000000;
      test_limits();
    end else if (test_name == "fifo_full") begin
      watchdog_limit = 4000000;
      test_fifo_full();
    end else if (test_name == "reset_core") begin
      watchdog_limit = 4000000;
      test_reset_core();
    end else if (test_name == "reset_apb") begin
      watchdog_limit = 4000000;
      test_reset_apb();
    end else if (test_name == "reset_both") begin
      watchdog_limit = 4000000;
      test_reset_both();
    end else begin
      fail({"unknown test ", test_name});
    end

    // nothing left over
    wait_cycles(200);
    if (res_valid !== 1'b0) begin
      fail("a record is still offered after the last case");
    end
    finish_run();
  end

endmodule
