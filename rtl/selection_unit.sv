// ============================================================================
// selection_unit.sv : windows, candidate records and event trailers
// ============================================================================

module selection_unit
  import v0f_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             candidate_valid,
  input  candidate_t       candidate,
  input  logic             event_end_valid,
  input  event_summary_t   event_end_summary,
  input  settings_t        settings,
  output logic             record_valid,
  output logic [63:0]      record_data,
  output logic             set_release,
  output logic             set_release_index,
  output logic             credit_return_selection,
  output logic             count_candidate,
  output logic             count_rejected_selection,
  output logic             count_event
);

  // One lane delivers a candidate at most every 8 cycles, so its products
  // share multipliers over those cycles. Two lanes keep one set for each
  // phase of a four-cycle slot.
  if (LANES == 1) begin : g_shared
    selection_shared u_core (.*);
  end
  else begin : g_slotted
    selection_slotted u_core (.*);
  end

endmodule
