// ============================================================================
// selection_float_to_fixed.sv : step float to clamped fixed point
// ============================================================================

module selection_float_to_fixed #(
  parameter int SHIFT = 16,
  parameter int WIDTH = 22
) (
  input  logic        [23:0]      value,
  output logic signed [WIDTH-1:0] fixed
);

  localparam logic [44:0] LIMIT = (45'd1 << (WIDTH - 1)) - 45'd1;

  logic [44:0]      grid;
  logic [44:0]      truncated;
  logic [WIDTH-1:0] magnitude;

  // clamp(trunc(G / 2^SHIFT), WIDTH)
  assign grid      = 45'(value[20:0]) << (8 * value[22:21]);
  assign truncated = grid >> SHIFT;
  assign magnitude = (truncated > LIMIT) ? LIMIT[WIDTH-1:0] : truncated[WIDTH-1:0];
  assign fixed     = value[23] ? -magnitude : magnitude;

endmodule
