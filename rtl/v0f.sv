// ============================================================================
// v0f.sv : top of the V0 decay finder
// ============================================================================

module v0f
  import v0f_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         trk_valid,
  output logic         trk_ready,
  input  logic [127:0] trk_data,
  input  logic         trk_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_n_sync;
  logic reset_early;
  logic reset;
  logic presetn_sync;
  logic pclk_reset_early;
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

  assign reset_early      = ~rst_n_sync;
  assign pclk_reset_early = ~presetn_sync;

  always_ff @(posedge clk) begin
    reset <= reset_early;
  end

  always_ff @(posedge pclk) begin
    pclk_reset <= pclk_reset_early;
  end

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  settings_t             settings;
  logic                  update_pending;
  logic                  engine_empty;

  logic [3:0]            track_write_enable;
  logic [7:0]            track_write_address;
  logic [127:0]          track_write_data;
  logic [3:0]            circle_write_enable;
  logic [7:0]            circle_write_address;
  logic [63:0]           circle_write_data;

  logic                  event_valid;
  event_summary_t        event_summary;
  logic                  event_ready;

  logic [3:0]            circle_read_enable;
  logic [7:0]            circle_read_address_pos;
  logic [7:0]            circle_read_address_neg;
  logic [3:0][63:0]      circle_read_data;

  logic                  pair_push_valid;
  logic [31:0]           pair_push_data;
  logic                  pair_push_ready;
  logic                  pair_pop_valid;
  logic [31:0]           pair_pop_data;
  logic                  pair_pop_ready;

  logic [3:0]            track_read_enable;
  logic [7:0]            track_read_address_pos;
  logic [7:0]            track_read_address_neg;
  logic [3:0][127:0]     track_read_data;

  logic                  candidate_valid;
  candidate_t            candidate;
  logic                  event_end_valid;
  event_summary_t        event_end_summary;

  logic                  record_valid;
  logic [63:0]           record_data;
  logic                  set_release;
  logic                  set_release_index;
  logic                  credit_return_selection;
  logic                  credit_return_writer;

  logic                  count_track_stored;
  logic                  count_track_dropped;
  logic                  count_pair;
  logic                  count_step;
  logic                  count_rejected_lane;
  logic                  count_candidate;
  logic                  count_rejected_selection;
  logic                  count_event;

  // --------------------------------------------------------------------------
  // Track loader
  // --------------------------------------------------------------------------

  track_loader u_track_loader (
    .clk                  (clk),
    .reset                (reset),
    .reset_early          (reset_early),
    .test_enable          (scan_en),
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

  // --------------------------------------------------------------------------
  // Track banks, index {set, charge}
  // --------------------------------------------------------------------------

  // A reader's write data are tied to the writer's, so that the port's
  // request register takes them without a select. A read ignores them.

  sram_port #(.WIDTH(128)) u_track_pos0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (track_write_enable[0]),
    .a_write      (1'b1),
    .a_address    (track_write_address),
    .a_write_data (track_write_data),
    .b_enable     (track_read_enable[0]),
    .b_write      (1'b0),
    .b_address    (track_read_address_pos),
    .b_write_data (track_write_data),
    .read_data    (track_read_data[0])
  );

  sram_port #(.WIDTH(128)) u_track_neg0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (track_write_enable[1]),
    .a_write      (1'b1),
    .a_address    (track_write_address),
    .a_write_data (track_write_data),
    .b_enable     (track_read_enable[1]),
    .b_write      (1'b0),
    .b_address    (track_read_address_neg),
    .b_write_data (track_write_data),
    .read_data    (track_read_data[1])
  );

  sram_port #(.WIDTH(128)) u_track_pos1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (track_write_enable[2]),
    .a_write      (1'b1),
    .a_address    (track_write_address),
    .a_write_data (track_write_data),
    .b_enable     (track_read_enable[2]),
    .b_write      (1'b0),
    .b_address    (track_read_address_pos),
    .b_write_data (track_write_data),
    .read_data    (track_read_data[2])
  );

  sram_port #(.WIDTH(128)) u_track_neg1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (track_write_enable[3]),
    .a_write      (1'b1),
    .a_address    (track_write_address),
    .a_write_data (track_write_data),
    .b_enable     (track_read_enable[3]),
    .b_write      (1'b0),
    .b_address    (track_read_address_neg),
    .b_write_data (track_write_data),
    .read_data    (track_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Circle banks, index {set, charge}
  // --------------------------------------------------------------------------

  sram_port #(.WIDTH(64)) u_circle_pos0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (circle_write_enable[0]),
    .a_write      (1'b1),
    .a_address    (circle_write_address),
    .a_write_data (circle_write_data),
    .b_enable     (circle_read_enable[0]),
    .b_write      (1'b0),
    .b_address    (circle_read_address_pos),
    .b_write_data (circle_write_data),
    .read_data    (circle_read_data[0])
  );

  sram_port #(.WIDTH(64)) u_circle_neg0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (circle_write_enable[1]),
    .a_write      (1'b1),
    .a_address    (circle_write_address),
    .a_write_data (circle_write_data),
    .b_enable     (circle_read_enable[1]),
    .b_write      (1'b0),
    .b_address    (circle_read_address_neg),
    .b_write_data (circle_write_data),
    .read_data    (circle_read_data[1])
  );

  sram_port #(.WIDTH(64)) u_circle_pos1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (circle_write_enable[2]),
    .a_write      (1'b1),
    .a_address    (circle_write_address),
    .a_write_data (circle_write_data),
    .b_enable     (circle_read_enable[2]),
    .b_write      (1'b0),
    .b_address    (circle_read_address_pos),
    .b_write_data (circle_write_data),
    .read_data    (circle_read_data[2])
  );

  sram_port #(.WIDTH(64)) u_circle_neg1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .a_enable     (circle_write_enable[3]),
    .a_write      (1'b1),
    .a_address    (circle_write_address),
    .a_write_data (circle_write_data),
    .b_enable     (circle_read_enable[3]),
    .b_write      (1'b0),
    .b_address    (circle_read_address_neg),
    .b_write_data (circle_write_data),
    .read_data    (circle_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Pair generator and pair FIFO
  // --------------------------------------------------------------------------

  pair_generator u_pair_generator (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (scan_en),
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

  // Two queue words give one pop every two cycles, well above the rate at
  // which the lanes take pairs.
  sram_fifo #(
    .WIDTH       (32),
    .WRITES_WIN  (1'b0),
    .QUEUE_DEPTH (2)
  ) u_pair_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .push_valid  (pair_push_valid),
    .push_data   (pair_push_data),
    .push_ready  (pair_push_ready),
    .pop_valid   (pair_pop_valid),
    .pop_data    (pair_pop_data),
    .pop_ready   (pair_pop_ready)
  );

  // --------------------------------------------------------------------------
  // Lane scheduler and lanes
  // --------------------------------------------------------------------------

  lane_scheduler #(
    .LANES (LANES)
  ) u_lane_scheduler (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (scan_en),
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

  // --------------------------------------------------------------------------
  // Selection unit
  // --------------------------------------------------------------------------

  selection_unit #(
    .LANES (LANES)
  ) u_selection_unit (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (scan_en),
    .settings                 (settings),
    .candidate_valid          (candidate_valid),
    .candidate                (candidate),
    .event_end_valid          (event_end_valid),
    .event_end_summary        (event_end_summary),
    .record_valid             (record_valid),
    .record_data              (record_data),
    .set_release              (set_release),
    .set_release_index        (set_release_index),
    .credit_return_selection  (credit_return_selection),
    .count_candidate          (count_candidate),
    .count_rejected_selection (count_rejected_selection),
    .count_event              (count_event)
  );

  // --------------------------------------------------------------------------
  // Result writer
  // --------------------------------------------------------------------------

  result_writer u_result_writer (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .res_last             (res_last),
    .credit_return_writer (credit_return_writer)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                      (clk),
    .reset                    (reset),
    .pclk                     (pclk),
    .pclk_reset               (pclk_reset),
    .pclk_reset_early         (pclk_reset_early),
    .test_enable              (scan_en),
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
    .count_track_stored       (count_track_stored),
    .count_track_dropped      (count_track_dropped),
    .count_pair               (count_pair),
    .count_step               (count_step),
    .count_rejected_lane      (count_rejected_lane),
    .count_candidate          (count_candidate),
    .count_rejected_selection (count_rejected_selection),
    .count_event              (count_event)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, which connects scan_in and
  // drives scan_out, so the RTL leaves them open and tied.
  assign scan_out = '0;

endmodule
