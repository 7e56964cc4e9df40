// ============================================================================
// ICGx1_ASAP7_75t_L.v : behavioral model of the integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // The latch is open while CLK is low and is written with a blocking
  // assignment, so the gated edge is formed in the same region as CLK and
  // flip-flops on GCLK sample the same values as those on CLK.
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
