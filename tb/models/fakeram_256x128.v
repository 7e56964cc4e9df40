// ============================================================================
// fakeram_256x128.v : behavioral model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  integer index;

  // A write stores the word, and the output register takes the old one.
  // An unknown address or write enable on an enabled cycle may have written
  // anywhere, so the whole array becomes unknown. The output is unknown
  // after a cycle without ce_in, so no reader may rely on it being held.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= {128{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
