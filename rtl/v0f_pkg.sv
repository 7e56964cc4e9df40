// ============================================================================
// v0f_pkg.sv : shared types of the V0 decay finder
// ============================================================================

package v0f_pkg;

  // working settings, core clock domain
  typedef struct packed {
    logic [15:0] field_scale;
    logic [23:0] curvature_scale;
    logic [15:0] pair_cut;
    logic [23:0] step_threshold;
    logic [23:0] determinant_floor;
    logic [15:0] dca_cut;
    logic [15:0] radius_min;
    logic [15:0] radius_max;
    logic [15:0] pointing_cos2;
    logic [15:0] vertex_x;
    logic [15:0] vertex_y;
    logic [15:0] vertex_z;
    logic [15:0] k0s_low;
    logic [15:0] k0s_high;
    logic [15:0] lambda_low;
    logic [15:0] lambda_high;
  } settings_t;

  // settings after reset, in the field order of settings_t
  localparam settings_t SETTINGS_RESET = {
    16'd13021,     // field_scale
    24'h000508,    // curvature_scale
    16'd64,        // pair_cut
    24'h040000,    // step_threshold
    24'h004000,    // determinant_floor
    16'd250,       // dca_cut
    16'd16,        // radius_min
    16'd31250,     // radius_max
    16'd64233,     // pointing_cos2
    16'd0,         // vertex_x
    16'd0,         // vertex_y
    16'd0,         // vertex_z
    16'd3737,      // k0s_low
    16'd4389,      // k0s_high
    16'd20030,     // lambda_low
    16'd20761      // lambda_high
  };

  // end-of-event summary, carried by the pair FIFO token
  typedef struct packed {
    logic       bank_set;
    logic [8:0] positive_tracks;
    logic [8:0] negative_tracks;
    logic [5:0] zero_drops;
    logic [5:0] overflow_drops;
  } event_summary_t;

  // final state of a converged pair, lane to selection
  typedef struct packed {
    logic [7:0]  positive_index;
    logic [7:0]  negative_index;
    logic [2:0]  steps;
    logic [23:0] position_x_pos;
    logic [23:0] position_y_pos;
    logic [23:0] position_z_pos;
    logic [23:0] cos_phi_pos;
    logic [23:0] sin_phi_pos;
    logic [23:0] position_x_neg;
    logic [23:0] position_y_neg;
    logic [23:0] position_z_neg;
    logic [23:0] cos_phi_neg;
    logic [23:0] sin_phi_neg;
    logic [15:0] tan_lambda_pos;
    logic [15:0] tan_lambda_neg;
    logic [15:0] q_over_pt_pos;
    logic [15:0] q_over_pt_neg;
  } candidate_t;

endpackage
