// ============================================================================
// track_loader.sv : track input, circle computation and bank writes
// ============================================================================

module track_loader
  import v0f_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,
  input  logic             test_enable,
  input  settings_t        settings,

  input  logic             trk_valid,
  output logic             trk_ready,
  input  logic [127:0]     trk_data,
  input  logic             trk_last,

  output logic [3:0]       track_write_enable,
  output logic [7:0]       track_write_address,
  output logic [127:0]     track_write_data,
  output logic [3:0]       circle_write_enable,
  output logic [7:0]       circle_write_address,
  output logic [63:0]      circle_write_data,

  output logic             event_valid,
  output event_summary_t   event_summary,
  input  logic             event_ready,
  input  logic             set_release,
  input  logic             set_release_index,

  output logic             engine_empty,
  input  logic             update_pending,
  output logic             count_track_stored,
  output logic             count_track_dropped
);

  // ==========================================================================
  // Port and bank sets
  // ==========================================================================

  logic       trk_ready_q;
  logic       accept;
  logic       port_inside_q;
  logic       port_set_q;
  logic [1:0] set_in_use_q;
  logic       port_inside_next;
  logic       port_set_next;
  logic [1:0] set_in_use_next;
  logic       ready_next;

  assign accept = trk_valid & trk_ready_q;

  // A set is claimed by the first track of its event and freed by its release.
  always_comb begin
    port_inside_next = accept ? ~trk_last : port_inside_q;
    port_set_next    = (accept & trk_last) ? ~port_set_q : port_set_q;
    for (int s = 0; s < 2; s++) begin
      set_in_use_next[s] = set_in_use_q[s];
      if (accept & ~port_inside_q & (port_set_q == 1'(s))) begin
        set_in_use_next[s] = 1'b1;
      end
      if (set_release & (set_release_index == 1'(s))) begin
        set_in_use_next[s] = 1'b0;
      end
    end
  end

  // Ready is decided a cycle ahead from the next state, so it closes on the
  // edge that takes trk_last and never inside an event.
  assign ready_next = ~reset_early
                    & (port_inside_next
                       | (~set_in_use_next[port_set_next] & ~update_pending));

  always_ff @(posedge clk) begin
    if (reset_early) begin
      trk_ready_q <= 1'b0;
    end else begin
      trk_ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_inside_q <= 1'b0;
      port_set_q    <= 1'b0;
      set_in_use_q  <= 2'b00;
    end else begin
      port_inside_q <= port_inside_next;
      port_set_q    <= port_set_next;
      set_in_use_q  <= set_in_use_next;
    end
  end

  // Empty also needs the port closed, so that a settings switch and the
  // first track of an event never share an edge.
  assign trk_ready    = trk_ready_q;
  assign engine_empty = ~(set_in_use_q[0] | set_in_use_q[1] | trk_ready_q);

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The stages behind the port never stall, so one register takes every
  // accepted track and a second skid entry would never fill.
  logic         input_valid_q;
  logic         input_last_q;
  logic         input_set_q;
  logic [127:0] input_data_q;
  logic         input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  always_ff @(posedge input_clk) begin
    input_last_q <= trk_last;
    input_set_q  <= port_set_q;
    input_data_q <= trk_data;
  end

  // ==========================================================================
  // Classification and track write
  // ==========================================================================

  logic [15:0] q_over_pt;
  logic        negative;
  logic        zero_drop;
  logic        overflow_drop;
  logic        stored;
  logic [8:0]  charge_count;
  logic [8:0]  positive_count_q;
  logic [8:0]  negative_count_q;

  assign q_over_pt     = input_data_q[123:108];
  assign negative      = q_over_pt[15];
  assign charge_count  = negative ? negative_count_q : positive_count_q;
  assign zero_drop     = input_valid_q & (q_over_pt == 16'd0);
  assign overflow_drop = input_valid_q & ~zero_drop & charge_count[8];
  assign stored        = input_valid_q & ~zero_drop & ~charge_count[8];

  // indices by charge, from 0 in every event
  always_ff @(posedge clk) begin
    if (reset) begin
      positive_count_q <= 9'd0;
      negative_count_q <= 9'd0;
    end else if (input_valid_q & input_last_q) begin
      positive_count_q <= 9'd0;
      negative_count_q <= 9'd0;
    end else if (stored & negative) begin
      negative_count_q <= negative_count_q + 9'd1;
    end else if (stored) begin
      positive_count_q <= positive_count_q + 9'd1;
    end
  end

  always_comb begin
    track_write_enable = 4'b0000;
    track_write_enable[{input_set_q, negative}] = stored;
  end

  assign track_write_address = charge_count[7:0];
  assign track_write_data    = input_data_q;
  assign count_track_stored  = stored;
  assign count_track_dropped = zero_drop | overflow_drop;

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  typedef struct packed {
    logic        negative;
    logic [15:0] cos_phi;
    logic [15:0] sin_phi;
    logic [16:0] y16;
    logic [16:0] x16;
  } geometry_t;

  typedef struct packed {
    logic last;
    logic zero_drop;
    logic overflow_drop;
  } marker_t;

  geometry_t   entry_geometry;
  marker_t     entry_marker;
  logic [15:0] magnitude;
  logic        inverse_valid;
  logic [28:0] inverse;
  geometry_t   inverse_geometry;
  marker_t     inverse_marker;

  assign magnitude = negative ? 16'(-q_over_pt) : q_over_pt;

  assign entry_geometry.negative = negative;
  assign entry_geometry.cos_phi  = input_data_q[75:60];
  assign entry_geometry.sin_phi  = input_data_q[91:76];
  assign entry_geometry.y16      = input_data_q[39:23];
  assign entry_geometry.x16      = input_data_q[19:3];

  assign entry_marker.last          = input_valid_q & input_last_q;
  assign entry_marker.zero_drop     = zero_drop;
  assign entry_marker.overflow_drop = overflow_drop;

  reciprocal_divider #(
    .PAYLOAD_WIDTH ($bits(geometry_t)),
    .TAG_WIDTH     ($bits(marker_t))
  ) u_reciprocal (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .operand_valid   (stored),
    .operand         (magnitude),
    .operand_payload (entry_geometry),
    .operand_tag     (entry_marker),
    .result_valid    (inverse_valid),
    .result          (inverse),
    .result_payload  (inverse_geometry),
    .result_tag      (inverse_marker)
  );

  // ==========================================================================
  // Radius
  // ==========================================================================

  // The scale changes only while no event is inside, so a local copy one
  // cycle late is exact and keeps the long route out of the product.
  logic [15:0] field_scale_q;

  always_ff @(posedge clk) begin
    field_scale_q <= settings.field_scale;
  end

  // inverse times the scale, reduced to sum and carry
  logic [15:0][44:0] scale_rows;
  logic [44:0]       scale_sum;
  logic [44:0]       scale_carry;
  logic [15:0]       sin_phi;
  logic [15:0]       cos_phi;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      scale_rows[k] = field_scale_q[k] ? 45'(inverse) << k : 45'd0;
    end
  end

  carry_save_tree #(
    .ROWS  (16),
    .WIDTH (45)
  ) u_scale_tree (
    .rows  (scale_rows),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  assign sin_phi = inverse_geometry.sin_phi;
  assign cos_phi = inverse_geometry.cos_phi;

  logic        scale_valid_q;
  marker_t     scale_marker_q;
  logic [44:0] scale_sum_q;
  logic [44:0] scale_carry_q;
  logic [15:0] sin_magnitude_q;
  logic [15:0] cos_magnitude_q;
  logic        subtract_x_q;
  logic        subtract_y_q;
  logic        scale_negative_q;
  logic [16:0] scale_x16_q;
  logic [16:0] scale_y16_q;
  logic        scale_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (inverse_valid),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid_q  <= 1'b0;
      scale_marker_q <= '0;
    end else begin
      scale_valid_q  <= inverse_valid;
      scale_marker_q <= inverse_marker;
    end
  end

  // A positive track subtracts dx and adds dy, a negative one the reverse,
  // and the sign of each product comes from the direction component.
  always_ff @(posedge scale_clk) begin
    scale_sum_q      <= scale_sum;
    scale_carry_q    <= scale_carry;
    sin_magnitude_q  <= sin_phi[15] ? 16'(-sin_phi) : sin_phi;
    cos_magnitude_q  <= cos_phi[15] ? 16'(-cos_phi) : cos_phi;
    subtract_x_q     <= ~(inverse_geometry.negative ^ sin_phi[15]);
    subtract_y_q     <= inverse_geometry.negative ^ cos_phi[15];
    scale_negative_q <= inverse_geometry.negative;
    scale_x16_q      <= inverse_geometry.x16;
    scale_y16_q      <= inverse_geometry.y16;
  end

  // saturated when floor(inverse * scale / 2^11) >= 2^20 - 1
  logic [44:0] radius_product;
  logic        radius_saturated;

  assign radius_product   = scale_sum_q + scale_carry_q;
  assign radius_saturated = (radius_product[44:31] != 14'd0) | (&radius_product[30:11]);

  logic        radius_valid_q;
  marker_t     radius_marker_q;
  logic [19:0] radius_q;
  logic [15:0] radius_sin_q;
  logic [15:0] radius_cos_q;
  logic        radius_subtract_x_q;
  logic        radius_subtract_y_q;
  logic        radius_negative_q;
  logic [16:0] radius_x16_q;
  logic [16:0] radius_y16_q;
  logic        radius_clk;

  clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (scale_valid_q),
    .test_enable (test_enable),
    .gated_clk   (radius_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      radius_valid_q  <= 1'b0;
      radius_marker_q <= '0;
    end else begin
      radius_valid_q  <= scale_valid_q;
      radius_marker_q <= scale_marker_q;
    end
  end

  always_ff @(posedge radius_clk) begin
    radius_q            <= radius_saturated ? 20'hFFFFF : radius_product[30:11];
    radius_sin_q        <= sin_magnitude_q;
    radius_cos_q        <= cos_magnitude_q;
    radius_subtract_x_q <= subtract_x_q;
    radius_subtract_y_q <= subtract_y_q;
    radius_negative_q   <= scale_negative_q;
    radius_x16_q        <= scale_x16_q;
    radius_y16_q        <= scale_y16_q;
  end

  // ==========================================================================
  // Center
  // ==========================================================================

  // radius times each direction magnitude, reduced to sum and carry
  logic [15:0][35:0] offset_x_rows;
  logic [15:0][35:0] offset_y_rows;
  logic [35:0]       offset_x_sum;
  logic [35:0]       offset_x_carry;
  logic [35:0]       offset_y_sum;
  logic [35:0]       offset_y_carry;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      offset_x_rows[k] = radius_sin_q[k] ? 36'(radius_q) << k : 36'd0;
      offset_y_rows[k] = radius_cos_q[k] ? 36'(radius_q) << k : 36'd0;
    end
  end

  carry_save_tree #(
    .ROWS  (16),
    .WIDTH (36)
  ) u_offset_x_tree (
    .rows  (offset_x_rows),
    .sum   (offset_x_sum),
    .carry (offset_x_carry)
  );

  carry_save_tree #(
    .ROWS  (16),
    .WIDTH (36)
  ) u_offset_y_tree (
    .rows  (offset_y_rows),
    .sum   (offset_y_sum),
    .carry (offset_y_carry)
  );

  logic        offset_valid_q;
  marker_t     offset_marker_q;
  logic [35:0] offset_x_sum_q;
  logic [35:0] offset_x_carry_q;
  logic [35:0] offset_y_sum_q;
  logic [35:0] offset_y_carry_q;
  logic [19:0] offset_radius_q;
  logic        offset_subtract_x_q;
  logic        offset_subtract_y_q;
  logic        offset_negative_q;
  logic [16:0] offset_base_x_q;
  logic [16:0] offset_base_y_q;
  logic        offset_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (radius_valid_q),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid_q  <= 1'b0;
      offset_marker_q <= '0;
    end else begin
      offset_valid_q  <= radius_valid_q;
      offset_marker_q <= radius_marker_q;
    end
  end

  always_ff @(posedge offset_clk) begin
    offset_x_sum_q      <= offset_x_sum;
    offset_x_carry_q    <= offset_x_carry;
    offset_y_sum_q      <= offset_y_sum;
    offset_y_carry_q    <= offset_y_carry;
    offset_radius_q     <= radius_q;
    offset_subtract_x_q <= radius_subtract_x_q;
    offset_subtract_y_q <= radius_subtract_y_q;
    offset_negative_q   <= radius_negative_q;
    offset_base_x_q     <= radius_x16_q ^ {17{radius_subtract_x_q}};
    offset_base_y_q     <= radius_y16_q ^ {17{radius_subtract_y_q}};
  end

  // A center is x16 -+ floor(P / 2^15) for the product P = sum + carry.
  // x16 - f is formed as ~(~x16 + f), with ~x16 taken in the stage before,
  // so the subtract flag reaches only the base bits there and the last
  // inversion here, not both product rows in front of the adder.
  function automatic logic [21:0] center(input logic [16:0] base,
                                         input logic [35:0] sum,
                                         input logic [35:0] carry,
                                         input logic        subtract);
    logic [36:0] total;
    total = {{5{base[16]}}, base, 15'd0} + 37'(sum) + 37'(carry);
    return total[36:15] ^ {22{subtract}};
  endfunction

  logic        circle_valid_q;
  marker_t     circle_marker_q;
  logic        circle_negative_q;
  logic [63:0] circle_word_q;
  logic        circle_clk;

  clock_gate u_circle_gate (
    .clk         (clk),
    .enable      (offset_valid_q),
    .test_enable (test_enable),
    .gated_clk   (circle_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      circle_valid_q  <= 1'b0;
      circle_marker_q <= '0;
    end else begin
      circle_valid_q  <= offset_valid_q;
      circle_marker_q <= offset_marker_q;
    end
  end

  always_ff @(posedge circle_clk) begin
    circle_negative_q <= offset_negative_q;
    circle_word_q     <= {offset_radius_q,
                          center(offset_base_y_q, offset_y_sum_q, offset_y_carry_q, offset_subtract_y_q),
                          center(offset_base_x_q, offset_x_sum_q, offset_x_carry_q, offset_subtract_x_q)};
  end

  // ==========================================================================
  // Circle write and event summary
  // ==========================================================================

  // The circle end keeps its own indices and drop counts, so an event
  // summary is formed once its last circle is written.
  logic           exit_set_q;
  logic [8:0]     exit_positive_q;
  logic [8:0]     exit_negative_q;
  logic [5:0]     exit_zero_drops_q;
  logic [5:0]     exit_overflow_drops_q;
  logic [8:0]     exit_positive_next;
  logic [8:0]     exit_negative_next;
  logic [5:0]     exit_zero_drops_next;
  logic [5:0]     exit_overflow_drops_next;
  logic           exit_last;
  logic           event_valid_q;
  event_summary_t event_summary_q;
  logic           summary_clk;

  always_comb begin
    exit_positive_next       = exit_positive_q;
    exit_negative_next       = exit_negative_q;
    exit_zero_drops_next     = exit_zero_drops_q;
    exit_overflow_drops_next = exit_overflow_drops_q;
    if (circle_valid_q & circle_negative_q) begin
      exit_negative_next = exit_negative_q + 9'd1;
    end
    if (circle_valid_q & ~circle_negative_q) begin
      exit_positive_next = exit_positive_q + 9'd1;
    end
    if (circle_marker_q.zero_drop & ~(&exit_zero_drops_q)) begin
      exit_zero_drops_next = exit_zero_drops_q + 6'd1;
    end
    if (circle_marker_q.overflow_drop & ~(&exit_overflow_drops_q)) begin
      exit_overflow_drops_next = exit_overflow_drops_q + 6'd1;
    end
  end

  assign exit_last = circle_marker_q.last;

  always_ff @(posedge clk) begin
    if (reset) begin
      exit_set_q            <= 1'b0;
      exit_positive_q       <= 9'd0;
      exit_negative_q       <= 9'd0;
      exit_zero_drops_q     <= 6'd0;
      exit_overflow_drops_q <= 6'd0;
    end else if (exit_last) begin
      exit_set_q            <= ~exit_set_q;
      exit_positive_q       <= 9'd0;
      exit_negative_q       <= 9'd0;
      exit_zero_drops_q     <= 6'd0;
      exit_overflow_drops_q <= 6'd0;
    end else begin
      exit_positive_q       <= exit_positive_next;
      exit_negative_q       <= exit_negative_next;
      exit_zero_drops_q     <= exit_zero_drops_next;
      exit_overflow_drops_q <= exit_overflow_drops_next;
    end
  end

  always_comb begin
    circle_write_enable = 4'b0000;
    circle_write_enable[{exit_set_q, circle_negative_q}] = circle_valid_q;
  end

  assign circle_write_address = circle_negative_q ? exit_negative_q[7:0] : exit_positive_q[7:0];
  assign circle_write_data    = circle_word_q;

  clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (exit_last),
    .test_enable (test_enable),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid_q <= 1'b0;
    end else if (exit_last) begin
      event_valid_q <= 1'b1;
    end else if (event_ready) begin
      event_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge summary_clk) begin
    event_summary_q.bank_set        <= exit_set_q;
    event_summary_q.positive_tracks <= exit_positive_next;
    event_summary_q.negative_tracks <= exit_negative_next;
    event_summary_q.zero_drops      <= exit_zero_drops_next;
    event_summary_q.overflow_drops  <= exit_overflow_drops_next;
  end

  assign event_valid   = event_valid_q;
  assign event_summary = event_summary_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Event n + 2 reuses the set of event n, which is released only after the
  // pair generator has taken the summary of event n + 1. Scan loads the
  // gated registers with whatever their inputs hold, so the checks rest from
  // a rise of test_enable until the next reset.
`ifndef SYNTHESIS
  logic scan_seen;

  always_ff @(posedge clk) begin
    scan_seen <= ~reset & (scan_seen | test_enable);
  end

  always_ff @(posedge clk) begin
    if (!(reset || scan_seen || test_enable)) begin
      assert (!(exit_last && event_valid_q && !event_ready));
      assert (!(set_release && !set_in_use_q[set_release_index]));
    end
  end
`endif

endmodule
