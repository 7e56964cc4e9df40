// ============================================================================
// v0f_directed_tb.sv : directed scan, pair rate and selection testbench
// ============================================================================

`timescale 1ns / 1ps

module v0f_directed_tb;

  // ==========================================================================
  // Timing, sizes and register map
  // ==========================================================================

  localparam real CLK_LOW_NS      = 0.454;
  localparam real CLK_HIGH_NS     = 0.455;
  localparam real PCLK_PERIOD_NS  = 10.0;
  localparam real PCLK_OFFSET_NS  = 2.5;

  localparam int  CORE_RESET_CYCLES = 100;
  localparam int  APB_RESET_CYCLES  = 8;
  localparam int  TRACK_CAPACITY    = 256;
  localparam int  RECORD_CAPACITY   = 64;
  localparam int  SETTING_CAPACITY  = 16;
  localparam int  POLL_LIMIT        = 40;

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STEPS   = 12'h090;
  localparam logic [11:0] ADDRESS_CYCLES  = 12'h09C;

  localparam logic [31:0] CONTROL_APPLY    = 32'h1;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h2;

  localparam string CASE_DIRECTORY    = "tests/cases/";
  localparam string SCAN_ENTRY_TRACKS = "tests/cases/scan_entry_tracks.hex";

  localparam logic [127:0] RATE_POSITIVE_WORD = 128'h138c7f57f7d161b22e90e0152d70c0f4;
  localparam logic [127:0] RATE_NEGATIVE_WORD = 128'h0f57bf03e6b8b4569e90e0152d70c0f4;
  localparam int           RATE_POSITIVES     = 200;
  localparam int           RATE_NEGATIVES     = 40;
  localparam int           RATE_FIRST_CYCLE   = 1000;
  localparam int           RATE_SECOND_CYCLE  = 11000;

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
  logic         res_ready  = 1'b1;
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
  int          failures       = 0;
  bit          run_finished   = 1'b0;
  int          seed           = 1;
  int          lanes          = 0;
  int          lanes_expected = 0;
  longint      clk_cycles     = 0;
  longint      watchdog_limit = 100000;
  logic [31:0] random_state   = 32'h2545_F491;
  bit          plusarg_found  = 1'b0;

  task automatic finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in %s", failures, test_name);
    end
    $finish(0);
  endtask

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
  endtask

  task automatic note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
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

  always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles > watchdog_limit && !run_finished) begin
      fail($sformatf("watchdog: %0d clk cycles", clk_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Track source
  // ==========================================================================

  logic [128:0] track_words [TRACK_CAPACITY];
  int           track_count      = 0;
  int           track_next       = 0;
  int           tracks_taken     = 0;
  bit           track_run        = 1'b0;
  longint       last_track_cycle = 0;

  // One word per cycle while trk_ready is high. A word that was not taken is
  // held until it is.
  always @(posedge clk) begin
    if (trk_valid && trk_ready === 1'b1) begin
      tracks_taken++;
      if (trk_last) begin
        last_track_cycle = clk_cycles;
      end
    end
    if (!(trk_valid && trk_ready !== 1'b1)) begin
      if (track_run && track_next < track_count) begin
        trk_valid <= 1'b1;
        trk_data  <= track_words[track_next][127:0];
        trk_last  <= track_words[track_next][128];
        track_next++;
      end else begin
        trk_valid <= 1'b0;
        trk_data  <= '0;
        trk_last  <= 1'b0;
      end
    end
  end

  task automatic send_event();
    int waited;
    @(negedge clk);
    tracks_taken = 0;
    track_next   = 0;
    track_run    = 1'b1;
    waited       = 0;
    while (tracks_taken < track_count) begin
      @(negedge clk);
      waited++;
      if (waited > 20 * track_count + 100) begin
        fail($sformatf("%0d of %0d tracks taken in %0d cycles", tracks_taken, track_count, waited));
        finish_run();
      end
    end
    track_run = 1'b0;
    note($sformatf("%0d tracks taken, the last at cycle %0d", tracks_taken, last_track_cycle));
  endtask

  task automatic wait_after_last_track(int cycles);
    while (clk_cycles < last_track_cycle + longint'(cycles)) begin
      @(negedge clk);
    end
  endtask

  // Lines carry {flags, word}: bit 128 is trk_last and the three bits above
  // it are zero. The file ends at the first line that breaks the rule.
  task automatic load_tracks(string path);
    logic [131:0] lines [TRACK_CAPACITY];
    int           descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail({"missing case file ", path});
      finish_run();
    end
    $fclose(descriptor);
    for (int i = 0; i < TRACK_CAPACITY; i++) begin
      lines[i] = {132{1'b1}};
    end
    $readmemh(path, lines);
    track_count = 0;
    while (track_count < TRACK_CAPACITY && lines[track_count][131:129] == 3'b000) begin
      track_words[track_count] = lines[track_count][128:0];
      track_count++;
    end
    if (track_count == 0 || !track_words[track_count - 1][128]) begin
      fail($sformatf("%s: %0d track words, the last without trk_last", path, track_count));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Result sink
  // ==========================================================================

  logic [63:0] expected_records [RECORD_CAPACITY];
  int          expected_count    = 0;
  logic [63:0] received_records  [RECORD_CAPACITY];
  logic        received_last     [RECORD_CAPACITY];
  int          received_count    = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      if (received_count < RECORD_CAPACITY) begin
        received_records[received_count] = res_data;
        received_last[received_count]    = res_last;
      end
      received_count++;
    end
  end

  // Lines carry one record each, with the four bits above it zero, and the
  // last one must be a trailer.
  task automatic load_records(string path);
    logic [67:0] lines [RECORD_CAPACITY];
    int          descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail({"missing case file ", path});
      finish_run();
    end
    $fclose(descriptor);
    for (int i = 0; i < RECORD_CAPACITY; i++) begin
      lines[i] = {68{1'b1}};
    end
    $readmemh(path, lines);
    expected_count = 0;
    while (expected_count < RECORD_CAPACITY && lines[expected_count][67:64] == 4'h0) begin
      expected_records[expected_count] = lines[expected_count][63:0];
      expected_count++;
    end
    if (expected_count == 0 || !expected_records[expected_count - 1][63]) begin
      fail($sformatf("%s: %0d records, the last not a trailer", path, expected_count));
      finish_run();
    end
  endtask

  task automatic wait_for_trailer(int cycles);
    int waited;
    waited = 0;
    while (received_count == 0 || !received_last[received_count - 1]) begin
      @(negedge clk);
      waited++;
      if (waited > cycles || received_count >= RECORD_CAPACITY) begin
        fail($sformatf("no trailer within %0d cycles of the last track, %0d records", cycles, received_count));
        finish_run();
      end
    end
  endtask

  // Candidates of one event may leave in any order, so each is matched
  // against the expected set once. The trailer must come last.
  task automatic check_records();
    bit matched [RECORD_CAPACITY];
    bit found;
    for (int i = 0; i < expected_count; i++) begin
      matched[i] = 1'b0;
    end
    if (received_count != expected_count) begin
      fail($sformatf("%0d records, expected %0d", received_count, expected_count));
    end
    for (int i = 0; i < received_count && i < RECORD_CAPACITY; i++) begin
      if (received_last[i] !== received_records[i][63]) begin
        fail($sformatf("record %h with res_last %b", received_records[i], received_last[i]));
      end
      if (received_records[i][63]) begin
        if (i != received_count - 1) begin
          fail($sformatf("trailer %h before the last record", received_records[i]));
        end
        if (received_records[i] !== expected_records[expected_count - 1]) begin
          fail($sformatf("trailer %h, expected %h", received_records[i], expected_records[expected_count - 1]));
        end
        continue;
      end
      found = 1'b0;
      for (int j = 0; j < expected_count - 1; j++) begin
        if (!matched[j] && received_records[i] === expected_records[j]) begin
          matched[j] = 1'b1;
          found      = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("candidate %h not expected", received_records[i]));
      end
    end
    for (int j = 0; j < expected_count - 1; j++) begin
      if (!matched[j]) begin
        fail($sformatf("candidate %h missing", expected_records[j]));
      end
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // The bus is driven at the falling edge of pclk and sampled at the rising
  // edge that ends the access phase.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited     = 0;
    @(posedge pclk);
    while (apb_ready !== 1'b1) begin
      waited++;
      if (waited > POLL_LIMIT) begin
        fail($sformatf("APB access to %h never completed", address));
        finish_run();
      end
      @(posedge pclk);
    end
    rdata = apb_rdata;
    error = apb_slverr;
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h gave apb_slverr %b", address, error));
    end
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h gave apb_slverr %b", data, address, error));
    end
  endtask

  task automatic read_identity();
    logic [31:0] data;
    bus_read(ADDRESS_ID, data);
    if (data[31:4] != 28'h5630460 || (data[3:0] != 4'd1 && data[3:0] != 4'd2)) begin
      fail($sformatf("ID reads %h", data));
      finish_run();
    end
    lanes = int'(data[3:0]);
    note($sformatf("ID %h, %0d lanes", data, lanes));
    if (lanes_expected != 0 && lanes != lanes_expected) begin
      fail($sformatf("built for %0d lanes, ID gives %0d", lanes_expected, lanes));
      finish_run();
    end
  endtask

  // every counter copied in one clk cycle, then STEPS and CYCLES read
  task automatic take_snapshot(output logic [31:0] steps, output logic [31:0] cycles);
    logic [31:0] control;
    int          polls;
    bus_write(ADDRESS_CONTROL, CONTROL_SNAPSHOT);
    polls = 0;
    do begin
      bus_read(ADDRESS_CONTROL, control);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("SNAPSHOT still busy after %0d reads", POLL_LIMIT));
        finish_run();
      end
    end while ((control & CONTROL_SNAPSHOT) != 0);
    bus_read(ADDRESS_STEPS, steps);
    bus_read(ADDRESS_CYCLES, cycles);
  endtask

  // Lines carry {event, register byte address, value}, with the four bits
  // above them zero. Every change must be for event 0, since each test
  // sends one event.
  task automatic apply_settings(string path);
    logic [67:0] lines [SETTING_CAPACITY];
    logic [31:0] data;
    logic [31:0] control;
    int          descriptor;
    int          count;
    int          polls;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail({"missing case file ", path});
      finish_run();
    end
    $fclose(descriptor);
    for (int i = 0; i < SETTING_CAPACITY; i++) begin
      lines[i] = {68{1'b1}};
    end
    $readmemh(path, lines);
    count = 0;
    while (count < SETTING_CAPACITY && lines[count][67:64] == 4'h0) begin
      count++;
    end
    if (count == 0) begin
      fail({path, ": no settings"});
      finish_run();
    end

    // staged writes, each read back
    for (int i = 0; i < count; i++) begin
      if (lines[i][63:48] != 16'd0 || lines[i][47:44] != 4'h0) begin
        fail($sformatf("%s: line %h is not a register of event 0", path, lines[i][63:0]));
        finish_run();
      end
      bus_write(lines[i][43:32], lines[i][31:0]);
      bus_read(lines[i][43:32], data);
      if (data !== lines[i][31:0]) begin
        fail($sformatf("register %h reads %h after a write of %h", lines[i][43:32], data, lines[i][31:0]));
      end
      note($sformatf("register %h set to %0d", lines[i][43:32], lines[i][31:0]));
    end

    // apply while the engine is idle
    bus_write(ADDRESS_CONTROL, CONTROL_APPLY);
    polls = 0;
    do begin
      bus_read(ADDRESS_CONTROL, control);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("APPLY still busy after %0d reads", POLL_LIMIT));
        finish_run();
      end
    end while ((control & CONTROL_APPLY) != 0);
    note($sformatf("%0d settings applied", count));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both pins are low from time 0 for the specification's minimum, 100 clk
  // cycles for rst_n (more than 8 pclk cycles) and 8 pclk cycles for presetn.
  task automatic release_resets();
    fork
      begin
        #(PCLK_PERIOD_NS * real'(APB_RESET_CYCLES));
        presetn = 1'b1;
      end
      begin
        #((CLK_LOW_NS + CLK_HIGH_NS) * real'(CORE_RESET_CYCLES));
        rst_n = 1'b1;
      end
    join
    while (trk_ready !== 1'b1) begin
      @(negedge clk);
      if (clk_cycles > longint'(CORE_RESET_CYCLES + 20)) begin
        fail("trk_ready not high after the reset");
        finish_run();
      end
    end
    while (apb_ready !== 1'b1) begin
      @(negedge pclk);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_scan_entry();
    load_tracks(SCAN_ENTRY_TRACKS);
    send_event();
    wait_after_last_track(300);

    // The block is reset before function resumes, so only its assertions are checked after the rise.
    scan_en = 1'b1;
    note($sformatf("scan_en high at cycle %0d", clk_cycles));
    repeat (200) begin
      scan_in = 8'(random_word());
      @(negedge clk);
    end
    note($sformatf("scan_en still high at cycle %0d, run ends", clk_cycles));
  endtask

  // The second snapshot is written exactly 10,000 clk cycles (909 pclk
  // cycles) after the first, so both copies fall at the same phase of the
  // crossing and the figure carries no quantization of the handshake.
  task automatic test_pair_rate();
    logic [31:0] first_steps;
    logic [31:0] first_cycles;
    logic [31:0] second_steps;
    logic [31:0] second_cycles;
    logic [31:0] steps;
    logic [31:0] cycles;
    real         rate;
    real         bound;
    string       verdict;

    for (int i = 0; i < RATE_POSITIVES; i++) begin
      track_words[i] = {1'b0, RATE_POSITIVE_WORD};
    end
    for (int i = 0; i < RATE_NEGATIVES; i++) begin
      track_words[RATE_POSITIVES + i] = {1'(i == RATE_NEGATIVES - 1), RATE_NEGATIVE_WORD};
    end
    track_count = RATE_POSITIVES + RATE_NEGATIVES;
    send_event();

    wait_after_last_track(RATE_FIRST_CYCLE);
    take_snapshot(first_steps, first_cycles);
    wait_after_last_track(RATE_SECOND_CYCLE);
    take_snapshot(second_steps, second_cycles);

    steps  = second_steps - first_steps;
    cycles = second_cycles - first_cycles;
    note($sformatf("STEPS %0d to %0d, CYCLES %0d to %0d", first_steps, second_steps,
                   first_cycles, second_cycles));
    if (steps == 0) begin
      fail("no steps between the snapshots");
      return;
    end

    // one-step pairs: the staging pace at two lanes, one step slot at one
    rate    = real'(cycles) / real'(steps);
    bound   = (lanes == 2) ? 5.0 : 8.0;
    verdict = (rate <= bound) ? "PASS" : "FAIL";
    $display("FIGURE cycles_per_pair %0.3f", rate);
    $display("pair_rate %s: %0d steps in %0d cycles, %0.3f cycles a pair at %0d lanes, bound %0.1f",
             verdict, steps, cycles, rate, lanes, bound);
    if (rate > bound) begin
      fail($sformatf("%0.3f cycles a pair, over the bound of %0.1f", rate, bound));
    end
  endtask

  // One event of the named case under the settings at work. The records are
  // checked a while after the trailer so that a late or repeated record is
  // seen as well.
  task automatic check_event(string name);
    load_tracks({CASE_DIRECTORY, name, "_tracks.hex"});
    load_records({CASE_DIRECTORY, name, "_expect.hex"});
    send_event();
    wait_for_trailer(5000);
    note($sformatf("trailer at cycle %0d", clk_cycles));
    repeat (200) @(negedge clk);
    check_records();
    note($sformatf("%0d records, %0d expected", received_count, expected_count));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);
    plusarg_found = $value$plusargs("test=%s", test_name);
    plusarg_found = $value$plusargs("seed=%d", seed);
    plusarg_found = $value$plusargs("lanes=%d", lanes_expected);
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    release_resets();
    read_identity();
    if (test_name == "scan_entry") begin
      test_scan_entry();
    end else if (test_name == "pair_rate") begin
      watchdog_limit = 40000;
      test_pair_rate();
    end else if (test_name == "vertex_norm") begin
      watchdog_limit = 20000;
      check_event("vertex_norm");
    end else if (test_name == "lower_round") begin
      watchdog_limit = 20000;
      apply_settings({CASE_DIRECTORY, "lower_round_settings.hex"});
      check_event("lower_round");
    end else if (test_name == "upper_round") begin
      watchdog_limit = 20000;
      apply_settings({CASE_DIRECTORY, "upper_round_settings.hex"});
      check_event("upper_round");
    end else begin
      fail({"unknown test ", test_name});
    end
    finish_run();
  end

endmodule
