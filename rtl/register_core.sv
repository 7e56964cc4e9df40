// ============================================================================
// register_core.sv : settings sets, counters and snapshot in clk
// ============================================================================

module register_core
  import v0f_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  settings_t        staged_settings,
  input  logic             apply_request,
  output logic             apply_ack,
  input  logic             snapshot_request,
  output logic             snapshot_ack,
  output logic [7:0][31:0] snapshot_counters,

  output settings_t        settings,
  output logic             update_pending,
  input  logic             engine_empty,

  input  logic             count_track_stored,
  input  logic             count_track_dropped,
  input  logic             count_pair,
  input  logic             count_step,
  input  logic             count_rejected_lane,
  input  logic             count_candidate,
  input  logic             count_rejected_selection,
  input  logic             count_event
);

  // --------------------------------------------------------------------------
  // Handshake requests from pclk
  // --------------------------------------------------------------------------

  logic apply_request_sync;
  logic snapshot_request_sync;
  logic apply_ack_q;
  logic snapshot_ack_q;
  logic apply_copy;
  logic snapshot_copy;

  synchronizer u_apply_request_sync (
    .clk (clk),
    .d   (apply_request),
    .q   (apply_request_sync)
  );

  synchronizer u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // The acknowledge follows the synchronized request, and a copy is taken
  // on its rising edge. Reset holds the acknowledge low, so a request that
  // meets a core reset is served once the reset ends.
  assign apply_copy    = ~reset & apply_request_sync & ~apply_ack_q;
  assign snapshot_copy = ~reset & snapshot_request_sync & ~snapshot_ack_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_ack_q    <= 1'b0;
      snapshot_ack_q <= 1'b0;
    end else begin
      apply_ack_q    <= apply_request_sync;
      snapshot_ack_q <= snapshot_request_sync;
    end
  end

  assign apply_ack    = apply_ack_q;
  assign snapshot_ack = snapshot_ack_q;

  // --------------------------------------------------------------------------
  // Pending and working settings
  // --------------------------------------------------------------------------

  settings_t pending_q;
  settings_t working_q;
  logic      update_pending_q;
  logic      working_load;
  logic      pending_clk;
  logic      working_clk;

  assign working_load = update_pending_q & engine_empty;

  // Crossing from pclk: the staged settings are sampled only in the cycle of
  // apply_copy, which follows from the synchronized request. The APB side
  // holds them unchanged from the request until the acknowledge returns.
  // The pending set has no reset, because reset clears update_pending and
  // nothing reads the set before the next copy.
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (apply_copy),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_q <= staged_settings;
  end

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (reset | working_load),
    .test_enable (test_enable),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (reset) begin
      working_q <= SETTINGS_RESET;
    end else begin
      working_q <= pending_q;
    end
  end

  // A copy in the cycle of a working load is a newer set, so it stays
  // pending.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_pending_q <= 1'b0;
    end else begin
      update_pending_q <= apply_copy | (update_pending_q & ~engine_empty);
    end
  end

  assign settings       = working_q;
  assign update_pending = update_pending_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [7:0]       count_pulse;
  logic [7:0]       count_pulse_q;
  logic             count_reset_q;
  logic [7:0][31:0] count_value;
  logic [7:0][31:0] counter_value;
  logic [31:0]      cycles_q;

  // order of the counter addresses, REJECTED twice, CYCLES last
  assign count_pulse[0] = count_event;
  assign count_pulse[1] = count_track_stored;
  assign count_pulse[2] = count_track_dropped;
  assign count_pulse[3] = count_pair;
  assign count_pulse[4] = count_step;
  assign count_pulse[5] = count_candidate;
  assign count_pulse[6] = count_rejected_lane;
  assign count_pulse[7] = count_rejected_selection;

  // The counters run one cycle behind the pulses and the core reset, both
  // registered here, so that the routes from the units and the core reset
  // tree end at a flop. Every count lags by the same cycle, so a snapshot
  // still holds the values of one cycle. The pulse registers need no reset,
  // since the counts stay clear while the registered reset is high, and
  // without one synthesis cannot merge them with equal registers in the
  // units.
  always_ff @(posedge clk) begin
    count_reset_q <= reset;
    count_pulse_q <= count_pulse;
  end

  // A pulse only opens its count's clock gate, and every count steps by one,
  // so no pulse enters a carry chain. The two sources of REJECTED can pulse
  // in one cycle, so each has a count of its own, and the snapshot takes
  // their sum.
  generate
    for (genvar i = 0; i < 8; i++) begin : g_counter
      logic [31:0] count_q;
      logic        counter_clk;

      clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (count_reset_q | count_pulse_q[i]),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (count_reset_q) begin
          count_q <= 32'd0;
        end else begin
          count_q <= count_q + 32'd1;
        end
      end

      assign count_value[i] = count_q;
    end
  endgenerate

  assign counter_value[5:0] = count_value[5:0];
  assign counter_value[6]   = count_value[6] + count_value[7];

  always_ff @(posedge clk) begin
    if (count_reset_q) begin
      cycles_q <= 32'd0;
    end else begin
      cycles_q <= cycles_q + 32'd1;
    end
  end

  assign counter_value[7] = cycles_q;

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  // No reset here: a core reset during a snapshot must leave either the old
  // copy or a whole new one for the APB side to read.
  logic [7:0][31:0] snapshot_q;
  logic             snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_copy),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= counter_value;
  end

  assign snapshot_counters = snapshot_q;

endmodule
