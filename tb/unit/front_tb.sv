// ============================================================================
// front_tb.sv : loader, circle banks and pair generator against the model
// ============================================================================

// Plusargs: +cases=FOLDER (front_cases.py output), +ready=N (pair push ready
// pattern: 0 always, 1 random, 2 long stalls, 3 every other cycle),
// +release=N (largest delay from a token to its set release), +seed=N.
// Three passes run on the same traffic: checked, cut by a core reset at a
// random cycle, and checked again after the reset.

module front_tb;
  import v0f_pkg::*;

  localparam int MAX_TRACKS = 1 << 16;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int MAX_PUSHES = 1 << 20;
  localparam int TIME_LIMIT = 2000000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic             reset_early;
  logic             reset;
  settings_t        settings;
  logic             update_pending;
  logic             engine_empty;
  logic             trk_valid;
  logic             trk_ready;
  logic [127:0]     trk_data;
  logic             trk_last;
  logic [3:0]       track_write_enable;
  logic [7:0]       track_write_address;
  logic [127:0]     track_write_data;
  logic [3:0]       circle_write_enable;
  logic [7:0]       circle_write_address;
  logic [63:0]      circle_write_data;
  logic             event_valid;
  event_summary_t   event_summary;
  logic             event_ready;
  logic             set_release;
  logic             set_release_index;
  logic             count_track_stored;
  logic             count_track_dropped;
  logic [3:0]       circle_read_enable;
  logic [7:0]       circle_read_address_pos;
  logic [7:0]       circle_read_address_neg;
  logic [3:0][63:0] circle_read_data;
  logic             pair_push_valid;
  logic [31:0]      pair_push_data;
  logic             pair_push_ready;
  logic             count_pair;

  track_loader u_track_loader (
    .clk                  (clk),
    .reset                (reset),
    .reset_early          (reset_early),
    .test_enable          (1'b0),
    .settings             (settings),
    .trk_valid            (trk_valid),
    .trk_ready            (trk_ready),
    .trk_data             (trk_data),
    .trk_last             (trk_last),
    .track_write_enable   (track_write_enable),
    .track_write_address  (track_write_address),
    .track_write_data     (track_write_data),
    .circle_write_enable  (circle_write_enable),
    .circle_write_address (circle_write_address),
    .circle_write_data    (circle_write_data),
    .event_valid          (event_valid),
    .event_summary        (event_summary),
    .event_ready          (event_ready),
    .set_release          (set_release),
    .set_release_index    (set_release_index),
    .engine_empty         (engine_empty),
    .update_pending       (update_pending),
    .count_track_stored   (count_track_stored),
    .count_track_dropped  (count_track_dropped)
  );

  // circle banks as the top connects them, index {set, charge}
  for (genvar b = 0; b < 4; b++) begin : g_circle_bank
    logic [63:0] bank_read_data;
    logic [7:0]  bank_read_address;

    assign circle_read_data[b] = bank_read_data;

    if (b % 2 == 0) begin : g_positive
      assign bank_read_address = circle_read_address_pos;
    end else begin : g_negative
      assign bank_read_address = circle_read_address_neg;
    end

    sram_port #(.WIDTH(64)) u_port (
      .clk          (clk),
      .test_enable  (1'b0),
      .a_enable     (circle_write_enable[b]),
      .a_write      (1'b1),
      .a_address    (circle_write_address),
      .a_write_data (circle_write_data),
      .b_enable     (circle_read_enable[b]),
      .b_write      (1'b0),
      .b_address    (bank_read_address),
      .b_write_data ('0),
      .read_data    (bank_read_data)
    );
  end

  pair_generator u_pair_generator (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (1'b0),
    .settings                (settings),
    .event_valid             (event_valid),
    .event_summary           (event_summary),
    .event_ready             (event_ready),
    .circle_read_enable      (circle_read_enable),
    .circle_read_address_pos (circle_read_address_pos),
    .circle_read_address_neg (circle_read_address_neg),
    .circle_read_data        (circle_read_data),
    .pair_push_valid         (pair_push_valid),
    .pair_push_data          (pair_push_data),
    .pair_push_ready         (pair_push_ready),
    .count_pair              (count_pair)
  );

  // The top registers the synchronizer output once more for the logic.
  always @(posedge clk) begin
    reset <= reset_early;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [139:0] stimulus       [MAX_TRACKS];
  logic [31:0]  event_setting  [MAX_EVENTS];
  logic [139:0] track_expect   [MAX_TRACKS];
  logic [75:0]  circle_expect  [MAX_TRACKS];
  logic [31:0]  summary_expect [MAX_EVENTS];
  logic [31:0]  event_writes   [MAX_EVENTS];
  logic [31:0]  push_expect    [MAX_PUSHES];
  logic [31:0]  sizes          [7];

  int track_count;
  int event_count;
  int write_count;
  int push_count;

  int    errors = 0;
  int    ready_pattern;
  int    release_delay;
  int    seed;
  string folder;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic settings_t settings_of(input int index);
    settings_t value;
    value             = '0;
    value.field_scale = event_setting[index][31:16];
    value.pair_cut    = event_setting[index][15:0];
    return value;
  endfunction

  // ==========================================================================
  // Track source and register file side of the apply
  // ==========================================================================

  logic      driving;
  int        track_index;
  int        gap_left;
  int        event_index;
  int        hold_after;
  settings_t pending_settings;

  task automatic restart_source();
    track_index = 0;
    event_index = 0;
    gap_left    = int'(stimulus[0][139:132]);
    hold_after  = 0;
  endtask

  // An apply is raised once its flagged track is taken, so the event that
  // the track belongs to is inside the engine and keeps the old settings.
  // After a flagged last track the source waits two cycles, because the
  // pending flag reaches trk_ready one cycle late.
  always @(posedge clk) begin
    if (driving) begin
      if (trk_valid && trk_ready) begin
        if (stimulus[track_index][129]) begin
          update_pending   <= 1'b1;
          pending_settings <= settings_of(event_index + 1);
          if (stimulus[track_index][128]) begin
            hold_after = 2;
          end
        end
        if (stimulus[track_index][128]) begin
          event_index++;
        end
        track_index++;
        gap_left   = (track_index < track_count) ? int'(stimulus[track_index][139:132]) : 0;
        gap_left   = gap_left + hold_after;
        hold_after = 0;
      end
      if (track_index < track_count && gap_left == 0) begin
        trk_valid <= 1'b1;
        trk_data  <= stimulus[track_index][127:0];
        trk_last  <= stimulus[track_index][128];
      end else begin
        trk_valid <= 1'b0;
        trk_data  <= 'x;
        trk_last  <= 1'bx;
        if (gap_left > 0) begin
          gap_left--;
        end
      end
    end else begin
      trk_valid <= 1'b0;
    end

    if (update_pending && engine_empty) begin
      settings       <= pending_settings;
      update_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Pair FIFO and set release
  // ==========================================================================

  int release_set [$];
  int release_due [$];
  int cycle      = 0;
  int stall_left = 0;

  always @(posedge clk) begin
    cycle++;
    case (ready_pattern)
      0: pair_push_ready <= 1'b1;
      1: pair_push_ready <= ($urandom % 2) == 0;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          pair_push_ready <= 1'b0;
        end else if (($urandom % 64) == 0) begin
          stall_left = $urandom % 200;
          pair_push_ready <= 1'b0;
        end else begin
          pair_push_ready <= ($urandom % 8) != 0;
        end
      end
      default: pair_push_ready <= (cycle % 2) == 0;
    endcase

    // sets come back in token order, after a random delay
    set_release <= 1'b0;
    if (reset) begin
      release_set.delete();
      release_due.delete();
    end else begin
      if (pair_push_valid && pair_push_ready && pair_push_data[31]) begin
        release_set.push_back(int'(pair_push_data[30]));
        release_due.push_back(cycle + ($urandom % (release_delay + 1)));
      end
      if (release_set.size() > 0 && cycle >= release_due[0]) begin
        set_release       <= 1'b1;
        set_release_index <= 1'(release_set[0]);
        void'(release_set.pop_front());
        void'(release_due.pop_front());
      end
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  logic [1:0] sets_in_use;
  logic [1:0] sets_in_use_before;
  logic       in_event;
  logic       port_set;
  logic       pending_before;
  int         closed_cycles;
  int         applies;
  int         closed_for_sets;
  int         closed_for_update;
  int         rewinds;
  int         stall_cycles;

  task automatic restart_figures();
    applies           = 0;
    closed_for_sets   = 0;
    closed_for_update = 0;
    rewinds           = 0;
    stall_cycles      = 0;
  endtask

  // Each rule is judged on the state before the edge. Rules that depend on
  // update_pending or a release allow the one cycle a registered ready needs.
  always @(posedge clk) begin
    if (reset && trk_ready) begin
      fail("trk_ready high while the logic is in reset");
    end

    if (reset) begin
      sets_in_use   = 2'b00;
      in_event        = 1'b0;
      port_set      = 1'b0;
      closed_cycles = 0;
    end else begin
      if (in_event && !trk_ready && !reset_early) begin
        fail("trk_ready low in_event an event");
      end
      if (!in_event && trk_ready && (&sets_in_use_before) && (&sets_in_use)) begin
        fail("trk_ready high while both sets are in use");
      end
      if (!in_event && trk_ready && pending_before && update_pending) begin
        fail("trk_ready high between events with an update pending");
      end
      if (engine_empty !== (sets_in_use == 2'b00 && !trk_ready)) begin
        fail($sformatf("engine_empty %b with sets %b in use and trk_ready %b",
                       engine_empty, sets_in_use, trk_ready));
      end
      if (!in_event && !sets_in_use[port_set] && !update_pending && !trk_ready) begin
        closed_cycles++;
        if (closed_cycles > 8) begin
          fail("trk_ready stays low with the next set free");
        end
      end else begin
        closed_cycles = 0;
      end
      sets_in_use_before = sets_in_use;
      pending_before     = update_pending;

      if (set_release) begin
        if (!sets_in_use[set_release_index]) begin
          fail("release of a set not in use");
        end
        sets_in_use[set_release_index] = 1'b0;
      end
      if (trk_valid && trk_ready) begin
        if (!in_event) begin
          sets_in_use[port_set] = 1'b1;
        end
        in_event = !trk_last;
        if (trk_last) begin
          port_set = !port_set;
        end
      end

      // figures
      if (update_pending && engine_empty) begin
        applies++;
      end
      if (!in_event && !trk_ready && (&sets_in_use)) begin
        closed_for_sets++;
      end
      if (!in_event && !trk_ready && update_pending) begin
        closed_for_update++;
      end
      if (u_pair_generator.rewind) begin
        rewinds++;
      end
      if (u_pair_generator.phase_q != 0 && !u_pair_generator.advance) begin
        stall_cycles++;
      end
    end
  end

  // ==========================================================================
  // Writes, summaries and pushes
  // ==========================================================================

  logic        checking;
  int          track_pointer;
  int          circle_pointer;
  int          summary_pointer;
  int          push_pointer;
  int          stored_seen;
  int          dropped_seen;
  int          pairs_seen;
  logic        push_waiting;
  logic [31:0] push_waiting_data;

  task automatic restart_checks();
    track_pointer   = 0;
    circle_pointer  = 0;
    summary_pointer = 0;
    push_pointer    = 0;
    stored_seen     = 0;
    dropped_seen    = 0;
    pairs_seen      = 0;
  endtask

  always @(posedge clk) begin
    if (checking && !reset) begin
      // track writes
      if ($countones(track_write_enable) > 1) begin
        fail("two track banks written at once");
      end
      for (int b = 0; b < 4; b++) begin
        if (track_write_enable[b]) begin
          if (track_pointer >= write_count) begin
            fail("track write past the expected ones");
          end else if ({4'(b), track_write_address, track_write_data} !== track_expect[track_pointer]) begin
            fail($sformatf("track write %0d: bank %0d index %0d word %h, expected %h",
                           track_pointer, b, track_write_address, track_write_data,
                           track_expect[track_pointer]));
          end
          track_pointer++;
        end
      end

      // handoff, counted against the circle writes before this edge
      if (event_valid && event_ready) begin
        if (summary_pointer >= event_count) begin
          fail("summary past the expected ones");
        end else begin
          if ({1'b0, event_summary} !== summary_expect[summary_pointer]) begin
            fail($sformatf("summary %0d: %h, expected %h", summary_pointer, event_summary,
                           summary_expect[summary_pointer]));
          end
          if (circle_pointer != int'(event_writes[summary_pointer])) begin
            fail($sformatf("summary %0d handed over after %0d circle writes, expected %0d",
                           summary_pointer, circle_pointer, event_writes[summary_pointer]));
          end
        end
        summary_pointer++;
      end

      // circle writes
      if ($countones(circle_write_enable) > 1) begin
        fail("two circle banks written at once");
      end
      for (int b = 0; b < 4; b++) begin
        if (circle_write_enable[b]) begin
          if (circle_pointer >= write_count) begin
            fail("circle write past the expected ones");
          end else if ({4'(b), circle_write_address, circle_write_data} !== circle_expect[circle_pointer]) begin
            fail($sformatf("circle write %0d: bank %0d index %0d word %h, expected %h",
                           circle_pointer, b, circle_write_address, circle_write_data,
                           circle_expect[circle_pointer]));
          end
          circle_pointer++;
        end
      end

      // pushes, with a waiting word held
      if (push_waiting && (!pair_push_valid || pair_push_data !== push_waiting_data)) begin
        fail("push word changed while it waited");
      end
      if (pair_push_valid && pair_push_ready) begin
        if (push_pointer >= push_count) begin
          fail($sformatf("push past the expected ones: %h", pair_push_data));
        end else if (pair_push_data !== push_expect[push_pointer]) begin
          fail($sformatf("push %0d: %h, expected %h", push_pointer, pair_push_data,
                         push_expect[push_pointer]));
        end
        push_pointer++;
      end

      stored_seen  += int'(count_track_stored);
      dropped_seen += int'(count_track_dropped);
      pairs_seen   += int'(count_pair);
    end
    push_waiting      = pair_push_valid && !pair_push_ready;
    push_waiting_data = pair_push_data;
  end

  // ==========================================================================
  // Passes
  // ==========================================================================

  task automatic wait_done();
    int waited;
    waited = 0;
    while (!(track_index == track_count && push_pointer == push_count
             && release_set.size() == 0 && sets_in_use == 2'b00) && waited < TIME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIME_LIMIT) begin
      fail($sformatf("time-out: %0d of %0d tracks, %0d of %0d pushes, %0d of %0d summaries",
                     track_index, track_count, push_pointer, push_count, summary_pointer,
                     event_count));
    end
  endtask

  task automatic pass_checks(input string pass);
    if (track_pointer != write_count || circle_pointer != write_count) begin
      fail($sformatf("%s: %0d track and %0d circle writes, expected %0d", pass, track_pointer,
                     circle_pointer, write_count));
    end
    if (summary_pointer != event_count) begin
      fail($sformatf("%s: %0d summaries, expected %0d", pass, summary_pointer, event_count));
    end
    if (stored_seen != int'(sizes[4]) || dropped_seen != int'(sizes[5]) || pairs_seen != int'(sizes[6])) begin
      fail($sformatf("%s: count pulses %0d stored %0d dropped %0d pairs, expected %0d %0d %0d",
                     pass, stored_seen, dropped_seen, pairs_seen, sizes[4], sizes[5], sizes[6]));
    end
    $display("%s: %0d tracks, %0d writes, %0d summaries and %0d pushes checked", pass,
             track_index, circle_pointer, summary_pointer, push_pointer);
    $display("%s: %0d applies, port closed %0d cycles for sets and %0d for an update, %0d stall cycles, %0d rewinds",
             pass, applies, closed_for_sets, closed_for_update, stall_cycles, rewinds);
  endtask

  int reset_at;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = ".";
    if (!$value$plusargs("ready=%d", ready_pattern)) ready_pattern = 0;
    if (!$value$plusargs("release=%d", release_delay)) release_delay = 20;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/settings.hex"}, event_setting);
    $readmemh({folder, "/track_writes.hex"}, track_expect);
    $readmemh({folder, "/circle_writes.hex"}, circle_expect);
    $readmemh({folder, "/summaries.hex"}, summary_expect);
    $readmemh({folder, "/event_writes.hex"}, event_writes);
    $readmemh({folder, "/pushes.hex"}, push_expect);
    $readmemh({folder, "/sizes.hex"}, sizes);
    track_count = int'(sizes[0]);
    event_count = int'(sizes[1]);
    write_count = int'(sizes[2]);
    push_count  = int'(sizes[3]);
    if (track_count == 0 || push_count == 0) begin
      $display("FAIL front_tb: no cases in %s", folder);
      $finish;
    end

    reset_early      = 1'b1;
    driving          = 1'b0;
    checking         = 1'b0;
    update_pending   = 1'b0;
    set_release      = 1'b0;
    settings         = settings_of(0);
    pending_settings = settings_of(0);
    restart_source();
    restart_checks();
    restart_figures();
    repeat (110) @(posedge clk);
    reset_early <= 1'b0;
    @(posedge clk);

    // pass 1: every write and push checked
    checking = 1'b1;
    driving  = 1'b1;
    wait_done();
    pass_checks("pass 1");

    // pass 2: the same traffic, cut by a reset of the minimum length
    driving  = 1'b0;
    checking = 1'b0;
    @(posedge clk);
    restart_source();
    restart_checks();
    driving  = 1'b1;
    reset_at = 50 + ($urandom % (track_count + 200));
    repeat (reset_at) @(posedge clk);
    reset_early <= 1'b1;
    repeat (100) @(posedge clk);
    reset_early <= 1'b0;
    driving     = 1'b0;
    @(posedge clk);
    settings       <= settings_of(0);
    update_pending <= 1'b0;
    @(posedge clk);
    restart_source();
    restart_checks();
    restart_figures();

    // pass 3: after the reset, every write and push checked again
    checking = 1'b1;
    driving  = 1'b1;
    wait_done();
    pass_checks("pass 3");

    if (errors == 0) begin
      $display("PASS front_tb ready %0d release %0d", ready_pattern, release_delay);
    end else begin
      $display("FAIL front_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
