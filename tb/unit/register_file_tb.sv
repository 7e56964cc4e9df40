// ============================================================================
// register_file_tb.sv : APB, apply, snapshot and reset bench of register_file
// ============================================================================

`timescale 1ps/1ps

module register_file_tb;

  import v0f_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h56304601;

  int clk_half  = 454;
  int pclk_half = 5000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  settings_t   settings;
  logic        update_pending;
  logic        engine_empty = 1'b1;
  logic [7:0]  pulse = '0;

  // --------------------------------------------------------------------------
  // Reset synchronizers as in the top
  // --------------------------------------------------------------------------

  logic rst_n_sync;
  logic presetn_sync;
  logic reset;
  logic pclk_reset;

  synchronizer u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  synchronizer u_pclk_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  always_ff @(posedge clk) begin
    reset <= ~rst_n_sync;
  end

  always_ff @(posedge pclk) begin
    pclk_reset <= ~presetn_sync;
  end

  // pulse bits follow the counter addresses, REJECTED taking two
  register_file #(
    .LANES (1)
  ) dut (
    .clk                      (clk),
    .reset                    (reset),
    .pclk                     (pclk),
    .pclk_reset               (pclk_reset),
    .pclk_reset_early         (~presetn_sync),
    .test_enable              (1'b0),
    .apb_sel                  (apb_sel),
    .apb_enable               (apb_enable),
    .apb_write                (apb_write),
    .apb_addr                 (apb_addr),
    .apb_wdata                (apb_wdata),
    .apb_rdata                (apb_rdata),
    .apb_ready                (apb_ready),
    .apb_slverr               (apb_slverr),
    .settings                 (settings),
    .update_pending           (update_pending),
    .engine_empty             (engine_empty),
    .count_event              (pulse[0]),
    .count_track_stored       (pulse[1]),
    .count_track_dropped      (pulse[2]),
    .count_pair               (pulse[3]),
    .count_step               (pulse[4]),
    .count_candidate          (pulse[5]),
    .count_rejected_lane      (pulse[6]),
    .count_rejected_selection (pulse[7])
  );

  always #(clk_half) clk = ~clk;

  initial begin
    #1234;
    forever #(pclk_half) pclk = ~pclk;
  end

  int errors;
  int seed;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  int          setting_width [16] = '{16, 24, 16, 24, 24, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16};
  logic [31:0] setting_reset [16] = '{13021, 'h000508, 64, 'h040000, 'h004000, 250, 16, 31250, 64233,
                                      0, 0, 0, 3737, 4389, 20030, 20761};
  logic [31:0] staged [16];

  function automatic logic [31:0] setting_mask(input int index);
    return (setting_width[index] == 24) ? 32'h00ffffff : 32'h0000ffff;
  endfunction

  function automatic settings_t pack_settings(input logic [31:0] words [16]);
    settings_t packed_set;
    int        lsb;
    lsb = $bits(settings_t);
    for (int k = 0; k < 16; k++) begin
      lsb -= setting_width[k];
      for (int b = 0; b < setting_width[k]; b++) begin
        packed_set[lsb + b] = words[k][b];
      end
    end
    return packed_set;
  endfunction

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // Inputs change 100 ps after a pclk edge, and outputs are sampled at the
  // falling edge, where every register output of the target is settled.
  bit abort_on_reset = 1'b1;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit done);
    int waits;
    #100;
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= wdata;
    @(posedge pclk);
    #100;
    apb_enable <= 1'b1;
    waits = 0;
    done  = 1'b0;
    forever begin
      @(negedge pclk);
      if (apb_ready) begin
        done  = 1'b1;
        rdata = apb_rdata;
        error = apb_slverr;
        @(posedge pclk);
        break;
      end
      waits++;
      @(posedge pclk);
      if ((abort_on_reset && !presetn) || waits > 40) begin
        break;
      end
    end
    if (done && waits != 0 && abort_on_reset) begin
      fail("APB access took a wait state");
    end
    #100;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    bit done;
    apb_access(1'b0, address, '0, rdata, error, done);
    if (!done) begin
      fail($sformatf("read of %h not completed", address));
    end
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    bit          done;
    logic [31:0] rdata;
    apb_access(1'b1, address, wdata, rdata, error, done);
    if (!done) begin
      fail($sformatf("write of %h not completed", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    apb_read(address, rdata, error);
    if (rdata !== value || error !== error_expected) begin
      fail($sformatf("read %h gave %h error %b, expected %h error %b", address, rdata, error, value, error_expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic error;
    apb_write_register(address, value, error);
    if (error !== error_expected) begin
      fail($sformatf("write %h gave error %b, expected %b", address, error, error_expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Counter model
  // --------------------------------------------------------------------------

  // Every set of counter values held in some clk cycle is kept, so that a
  // snapshot can be checked to come from one cycle.
  logic [31:0] model_count [8];
  bit          seen_set [logic [255:0]];
  bit          pulses_on;

  function automatic logic [255:0] pack_counts(input logic [31:0] counts [8]);
    logic [255:0] vector;
    for (int i = 0; i < 8; i++) begin
      vector[32 * i +: 32] = counts[i];
    end
    return vector;
  endfunction

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      pulse[i] = pulses_on && ($urandom % 100) < 35;
    end
  end

  always @(posedge clk) begin
    seen_set[pack_counts(model_count)] = 1'b1;
    if (reset) begin
      for (int i = 0; i < 8; i++) begin
        model_count[i] = 0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        model_count[i] += pulse[i];
      end
      model_count[6] += pulse[6] + pulse[7];
      model_count[7] += 1;
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Gated registers update a delta after the edge, so the working set is
  // compared between falling edges.
  settings_t settings_seen;
  logic      load_allowed;

  always @(negedge clk) begin
    #10;
    if (rst_n_sync === 1'b1 && settings_seen !== settings && !load_allowed) begin
      fail("working settings changed while an event was inside");
    end
    settings_seen = settings;
    load_allowed  = reset | (update_pending & engine_empty);
  end

  always @(negedge pclk) begin
    if (presetn_sync === 1'b1 && pclk_reset === 1'b0) begin
      if (apb_slverr && !(apb_sel && apb_enable)) begin
        fail("apb_slverr outside an access phase");
      end
      if (^{apb_ready, apb_slverr, apb_rdata} === 1'bx) begin
        fail("unknown APB output");
      end
    end
    if (pclk_reset === 1'b1 && apb_ready !== 1'b0) begin
      fail("apb_ready high during reset");
    end
  end

  // A copy is taken only for an accepted request. A core reset wipes a copy,
  // so a request still held then is served again.
  int apply_outstanding;
  int snapshot_outstanding;

  always @(negedge clk) begin
    if (reset && dut.u_apb.apply_request_q) begin
      apply_outstanding = 1;
    end
    if (reset && dut.u_apb.snapshot_request_q) begin
      snapshot_outstanding = 1;
    end
    if (dut.u_core.apply_copy) begin
      if (apply_outstanding == 0) begin
        fail("apply copy without a request");
      end
      apply_outstanding = 0;
    end
    if (dut.u_core.snapshot_copy) begin
      if (snapshot_outstanding == 0) begin
        fail("snapshot copy without a request");
      end
      snapshot_outstanding = 0;
    end
  end

  // copy within three clk cycles of the synchronized request
  int request_age;

  always @(negedge clk) begin
    if (dut.u_core.apply_request_sync && !dut.u_core.apply_ack_q && !reset) begin
      request_age++;
      if (request_age > 3) begin
        fail("apply not copied within three cycles");
      end
    end else begin
      request_age = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  // engine_empty changes at a falling clk edge, as a register output would
  task automatic set_engine_empty(input logic value);
    @(negedge clk);
    engine_empty = value;
  endtask

  task automatic wait_idle(input string what, input int limit);
    logic [31:0] rdata;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      apb_read(12'h004, rdata, error);
      polls++;
    end while (rdata[1:0] != 0 && polls < limit);
    if (rdata[1:0] != 0) begin
      fail($sformatf("%s: CONTROL still %h after %0d reads", what, rdata, polls));
    end
  endtask

  task automatic start_apply();
    logic error;
    apb_write_register(12'h004, 32'h1, error);
    if (error) begin
      fail("APPLY refused");
    end else begin
      apply_outstanding = 1;
    end
  endtask

  task automatic start_snapshot();
    logic error;
    apb_write_register(12'h004, 32'h2, error);
    if (error) begin
      fail("SNAPSHOT refused");
    end else begin
      snapshot_outstanding = 1;
    end
  endtask

  task automatic read_counters(output logic [31:0] counts [8]);
    logic error;
    for (int i = 0; i < 8; i++) begin
      apb_read(12'h080 + 4 * i, counts[i], error);
      if (error) begin
        fail("counter read gave an error");
      end
    end
  endtask

  task automatic program_random_settings();
    logic [31:0] value;
    for (int k = 0; k < 16; k++) begin
      value = $urandom;
      expect_write(12'h010 + 4 * k, value, 1'b0);
      staged[k] = value & setting_mask(k);
    end
  endtask

  task automatic check_staged();
    for (int k = 0; k < 16; k++) begin
      expect_read(12'h010 + 4 * k, staged[k], 1'b0);
    end
  endtask

  task automatic reset_both();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (120) @(posedge clk);
    repeat (10) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge pclk);
    for (int k = 0; k < 16; k++) begin
      staged[k] = setting_reset[k];
    end
  endtask

  // --------------------------------------------------------------------------
  // Register map, errors and zero-wait reads
  // --------------------------------------------------------------------------

  task automatic test_map();
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(12'h004, 32'h0, 1'b0);
    for (int k = 0; k < 16; k++) begin
      expect_read(12'h010 + 4 * k, setting_reset[k], 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h080 + 4 * i, 32'h0, 1'b0);
    end
    expect_read(12'h008, 32'h0, 1'b1);
    expect_read(12'h00C, 32'h0, 1'b1);
    expect_read(12'h050, 32'h0, 1'b1);
    expect_read(12'h07C, 32'h0, 1'b1);
    expect_read(12'h0A0, 32'h0, 1'b1);
    expect_read(12'hFFC, 32'h0, 1'b1);
    expect_read(12'h013, setting_reset[0], 1'b0);
    if (settings !== SETTINGS_RESET) begin
      fail("working settings not at their reset values");
    end

    // read-only and unlisted writes change nothing
    expect_write(12'h000, 32'h12345678, 1'b1);
    expect_write(12'h084, 32'h12345678, 1'b1);
    expect_write(12'h008, 32'h12345678, 1'b1);
    expect_write(12'h800, 32'h12345678, 1'b1);
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(12'h084, 32'h0, 1'b0);

    // unused high bits, each write read back at once
    expect_write(12'h010, 32'hFFFFFFFF, 1'b0);
    expect_read(12'h010, 32'h0000FFFF, 1'b0);
    expect_write(12'h014, 32'hFFFFFFFF, 1'b0);
    expect_read(12'h014, 32'h00FFFFFF, 1'b0);
    expect_write(12'h004, 32'h0, 1'b0);
    expect_read(12'h004, 32'h0, 1'b0);
    staged[0] = 32'hFFFF;
    staged[1] = 32'hFFFFFF;

    // back-to-back accesses of different registers
    for (int n = 0; n < 200; n++) begin
      int          index;
      logic [31:0] value;
      index = $urandom % 16;
      if ($urandom % 2) begin
        value = $urandom;
        expect_write(12'h010 + 4 * index, value, 1'b0);
        staged[index] = value & setting_mask(index);
        expect_read(12'h010 + 4 * index, staged[index], 1'b0);
      end else begin
        expect_read(12'h010 + 4 * index, staged[index], 1'b0);
        expect_read(12'h000, ID_VALUE, 1'b0);
      end
    end
    check_staged();
  endtask

  // --------------------------------------------------------------------------
  // Apply
  // --------------------------------------------------------------------------

  task automatic test_apply();
    settings_t old_working;
    set_engine_empty(1'b0);
    program_random_settings();

    // busy rules, with the core held in reset so that the handshake cannot
    // finish meanwhile
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    start_apply();
    expect_read(12'h004, 32'h1, 1'b0);
    expect_write(12'h018, 32'h55, 1'b1);
    expect_write(12'h04C, 32'h55, 1'b1);
    expect_write(12'h004, 32'h1, 1'b1);
    expect_write(12'h004, 32'h3, 1'b1);
    expect_write(12'h004, 32'h0, 1'b0);
    expect_read(12'h004, 32'h1, 1'b0);
    start_snapshot();
    expect_read(12'h004, 32'h3, 1'b0);
    expect_write(12'h004, 32'h2, 1'b1);
    check_staged();
    repeat (100) @(posedge clk);
    rst_n = 1'b1;
    wait_idle("apply held in a core reset", 20);
    set_engine_empty(1'b1);
    repeat (4) @(posedge clk);
    if (settings !== pack_settings(staged)) begin
      fail("apply held across a core reset not in use after it");
    end

    // the working set waits for an empty engine
    set_engine_empty(1'b0);
    program_random_settings();
    old_working = settings;
    start_apply();
    wait_idle("apply", 20);
    if (update_pending !== 1'b1) begin
      fail("update_pending low after an apply");
    end
    if (dut.u_core.pending_q !== pack_settings(staged)) begin
      fail("pending set differs from the staged set");
    end
    repeat (50) @(posedge clk);
    if (settings !== old_working) begin
      fail("working set changed while the engine was busy");
    end

    // of two applies before the boundary the second is used
    program_random_settings();
    start_apply();
    wait_idle("second apply", 20);
    set_engine_empty(1'b1);
    repeat (3) @(posedge clk);
    if (settings !== pack_settings(staged)) begin
      fail("working set is not the last one applied");
    end
    if (update_pending !== 1'b0) begin
      fail("update_pending high after the working load");
    end

    // apply at an empty engine
    program_random_settings();
    start_apply();
    wait_idle("apply at an empty engine", 20);
    repeat (3) @(posedge clk);
    if (settings !== pack_settings(staged)) begin
      fail("working set not loaded at an empty engine");
    end
  endtask

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  task automatic test_snapshot();
    logic [31:0] counts [8];
    logic [31:0] previous [8];
    logic [31:0] control;
    logic        error;
    pulses_on = 1'b1;
    repeat (100) @(posedge clk);
    read_counters(previous);
    for (int i = 0; i < 8; i++) begin
      if (previous[i] !== 0) begin
        fail("counter nonzero before the first snapshot");
      end
    end
    for (int n = 0; n < 20; n++) begin
      repeat ($urandom % 50) @(posedge clk);
      start_snapshot();

      // reads while the snapshot runs give the previous copy
      read_counters(counts);
      apb_read(12'h004, control, error);
      if (control[1] === 1'b1) begin
        for (int i = 0; i < 8; i++) begin
          if (counts[i] !== previous[i]) begin
            fail("counter read during a snapshot is not the previous copy");
          end
        end
      end
      expect_write(12'h004, 32'h2, control[1]);
      if (!control[1]) begin
        snapshot_outstanding = 1;
      end
      wait_idle("snapshot", 20);
      read_counters(counts);
      if (!seen_set.exists(pack_counts(counts))) begin
        fail($sformatf("snapshot %0d is no set of one cycle", n));
      end
      if (counts[6] == 0) begin
        fail("REJECTED did not count");
      end
      previous = counts;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets alone, in each phase of a handshake
  // --------------------------------------------------------------------------

  task automatic test_core_reset(input bit snapshot, input int delay_ps);
    logic [31:0] counts [8];
    set_engine_empty($urandom % 2);
    if (!snapshot) begin
      program_random_settings();
    end
    fork
      begin
        if (snapshot) begin
          start_snapshot();
        end else begin
          start_apply();
        end
      end
      begin
        #(delay_ps);
        rst_n = 1'b0;
        repeat (100 + $urandom % 20) @(posedge clk);
        repeat (8) @(posedge pclk);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    wait_idle("handshake after a core reset", 40);
    if (snapshot) begin
      read_counters(counts);
      if (!seen_set.exists(pack_counts(counts))) begin
        fail("snapshot across a core reset is no set of one cycle");
      end
    end else begin
      repeat (4) @(posedge clk);
      if (engine_empty && settings !== SETTINGS_RESET && settings !== pack_settings(staged)) begin
        fail("working set after a core reset is neither the reset nor the applied set");
      end
    end
    check_staged();
    set_engine_empty(1'b1);
  endtask

  task automatic test_apb_reset(input bit snapshot, input int delay_ps);
    settings_t   working_before;
    logic [31:0] staged_before [16];
    int          ready_wait;
    set_engine_empty(1'b1);
    repeat (3) @(posedge clk);
    working_before = settings;
    if (!snapshot) begin
      program_random_settings();
    end
    staged_before = staged;
    fork
      begin
        if (snapshot) begin
          start_snapshot();
        end else begin
          start_apply();
        end
      end
      begin
        #(delay_ps);
        presetn = 1'b0;
        repeat (8 + $urandom % 4) @(posedge pclk);
        presetn = 1'b1;
      end
    join
    ready_wait = 0;
    while (!apb_ready) begin
      @(posedge pclk);
      ready_wait++;
    end
    if (ready_wait > 4) begin
      fail($sformatf("apb_ready high %0d cycles after presetn", ready_wait));
    end

    // the first access after the reset completes normally
    expect_read(12'h000, ID_VALUE, 1'b0);
    for (int k = 0; k < 16; k++) begin
      staged[k] = setting_reset[k];
    end
    check_staged();
    wait_idle("handshake after an APB reset", 4);
    repeat (10) @(posedge clk);
    if (settings !== working_before && settings !== pack_settings(staged_before)) begin
      fail("core working set changed by an APB reset");
    end

    // no false request afterwards, and the copies read zero
    apply_outstanding    = 0;
    snapshot_outstanding = 0;
    repeat (200) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h080 + 4 * i, 32'h0, 1'b0);
    end
  endtask

  // An access held across an APB reset is taken as new once it ends.
  task automatic test_held_access(input bit write);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    presetn = 1'b0;
    wait (apb_ready === 1'b0);
    abort_on_reset = 1'b0;
    fork
      apb_access(write, write ? 12'h024 : 12'h000, 32'h1234, rdata, error, done);
      begin
        repeat (9) @(posedge pclk);
        presetn = 1'b1;
      end
    join
    abort_on_reset = 1'b1;
    if (!done) begin
      fail("held access not completed after the reset");
    end
    if (!write && (rdata !== ID_VALUE || error !== 1'b0)) begin
      fail($sformatf("held read completed with %h error %b", rdata, error));
    end
    if (write) begin
      for (int k = 0; k < 16; k++) begin
        staged[k] = setting_reset[k];
      end
      staged[5] = 32'h1234;
      check_staged();
    end
    repeat (5) @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_half = 5000 + (seed % 97);
    $display("seed %0d, pclk half period %0d ps", seed, pclk_half);
    reset_both();
    test_map();
    test_apply();
    test_snapshot();
    for (int n = 0; n < 40; n++) begin
      test_core_reset(n % 2, 2500 * n + $urandom % 2500);
    end
    for (int n = 0; n < 30; n++) begin
      test_apb_reset(n % 2, 3000 * n + $urandom % 3000);
    end
    test_held_access(1'b0);
    test_held_access(1'b1);
    reset_both();
    test_map();
    $display("register_file_tb: %0d errors", errors);
    $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
