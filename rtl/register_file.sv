// ============================================================================
// register_file.sv : APB register file across pclk and clk
// ============================================================================

module register_file
  import v0f_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        pclk,
  input  logic        pclk_reset,
  input  logic        pclk_reset_early,
  input  logic        test_enable,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output settings_t   settings,
  output logic        update_pending,
  input  logic        engine_empty,

  input  logic        count_track_stored,
  input  logic        count_track_dropped,
  input  logic        count_pair,
  input  logic        count_step,
  input  logic        count_rejected_lane,
  input  logic        count_candidate,
  input  logic        count_rejected_selection,
  input  logic        count_event
);

  settings_t        staged_settings;
  logic             apply_request;
  logic             apply_ack;
  logic             snapshot_request;
  logic             snapshot_ack;
  logic [7:0][31:0] snapshot_counters;

  register_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk              (pclk),
    .reset             (pclk_reset),
    .reset_early       (pclk_reset_early),
    .test_enable       (test_enable),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .staged_settings   (staged_settings),
    .apply_request     (apply_request),
    .apply_ack         (apply_ack),
    .snapshot_request  (snapshot_request),
    .snapshot_ack      (snapshot_ack),
    .snapshot_counters (snapshot_counters)
  );

  register_core u_core (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (test_enable),
    .staged_settings          (staged_settings),
    .apply_request            (apply_request),
    .apply_ack                (apply_ack),
    .snapshot_request         (snapshot_request),
    .snapshot_ack             (snapshot_ack),
    .snapshot_counters        (snapshot_counters),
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

endmodule
