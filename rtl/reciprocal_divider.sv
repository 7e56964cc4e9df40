// ============================================================================
// reciprocal_divider.sv : pipelined exact quotient floor(2^28 / w)
// ============================================================================

module reciprocal_divider #(
  parameter int PAYLOAD_WIDTH = 1,
  parameter int TAG_WIDTH     = 1
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic                     operand_valid,
  input  logic [15:0]              operand,
  input  logic [PAYLOAD_WIDTH-1:0] operand_payload,
  input  logic [TAG_WIDTH-1:0]     operand_tag,

  output logic                     result_valid,
  output logic [28:0]              result,
  output logic [PAYLOAD_WIDTH-1:0] result_payload,
  output logic [TAG_WIDTH-1:0]     result_tag
);

  // Radix-4 restoring division of 2^28, one quotient digit per stage, with
  // the three trial subtractions of a digit in parallel. The first stage also
  // takes the digit of bits 29 and 28, whose remainder is at most 1.
  localparam int STAGES = 14;

  logic                     stage_valid     [STAGES+1];
  logic [15:0]              stage_divisor   [STAGES];
  logic [14:0]              stage_remainder [STAGES];
  logic [28:0]              stage_quotient  [STAGES+1];
  logic [PAYLOAD_WIDTH-1:0] stage_payload   [STAGES+1];
  logic [TAG_WIDTH-1:0]     stage_tag       [STAGES+1];

  assign stage_valid[0]     = operand_valid;
  assign stage_divisor[0]   = operand;
  assign stage_remainder[0] = 15'd0;
  assign stage_quotient[0]  = 29'd0;
  assign stage_payload[0]   = operand_payload;
  assign stage_tag[0]       = operand_tag;

  generate
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      localparam int LOW_BIT         = 26 - 2 * s;
      localparam int HIGH_BIT        = (s == 0) ? 29 : LOW_BIT + 1;
      localparam int QUOTIENT_WIDTH  = 29 - LOW_BIT;
      localparam int REMAINDER_WIDTH = (QUOTIENT_WIDTH > 15) ? 15 : QUOTIENT_WIDTH;

      logic [14:0]                remainder;
      logic [28:0]                quotient;
      logic [16:0]                trial;
      logic [17:0]                less_one;
      logic [17:0]                less_two;
      logic [17:0]                less_three;
      logic                       valid_q;
      logic [TAG_WIDTH-1:0]       tag_q;
      logic [QUOTIENT_WIDTH-1:0]  quotient_q;
      logic [PAYLOAD_WIDTH-1:0]   payload_q;
      logic                       stage_clk;

      // quotient digits, bit 28 of the dividend in the first one
      always_comb begin
        remainder  = stage_remainder[s];
        quotient   = stage_quotient[s];
        trial      = 17'd0;
        less_one   = 18'd0;
        less_two   = 18'd0;
        less_three = 18'd0;
        for (int k = HIGH_BIT; k > LOW_BIT; k -= 2) begin
          trial      = {remainder, 1'b0, k == 29};
          less_one   = {1'b0, trial} - {2'b00, stage_divisor[s]};
          less_two   = {1'b0, trial} - {1'b0, stage_divisor[s], 1'b0};
          less_three = {1'b0, trial} - {1'b0, stage_divisor[s], 1'b0} - {2'b00, stage_divisor[s]};
          if (!less_three[17]) begin
            remainder = less_three[14:0];
          end else if (!less_two[17]) begin
            remainder = less_two[14:0];
          end else if (!less_one[17]) begin
            remainder = less_one[14:0];
          end else begin
            remainder = trial[14:0];
          end
          if (k < 29) begin
            quotient[k] = ~less_two[17];
          end
          quotient[k-1] = ~less_three[17] | (less_two[17] & ~less_one[17]);
        end
      end

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_valid[s]),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
          tag_q   <= '0;
        end else begin
          valid_q <= stage_valid[s];
          tag_q   <= stage_tag[s];
        end
      end

      always_ff @(posedge stage_clk) begin
        quotient_q <= quotient[28 -: QUOTIENT_WIDTH];
        payload_q  <= stage_payload[s];
      end

      assign stage_valid[s+1]    = valid_q;
      assign stage_tag[s+1]      = tag_q;
      assign stage_quotient[s+1] = 29'(quotient_q) << LOW_BIT;
      assign stage_payload[s+1]  = payload_q;

      // divisor and remainder for the next stage
      if (s < STAGES - 1) begin : g_carry
        logic [15:0]                divisor_q;
        logic [REMAINDER_WIDTH-1:0] remainder_q;

        always_ff @(posedge stage_clk) begin
          divisor_q   <= stage_divisor[s];
          remainder_q <= remainder[REMAINDER_WIDTH-1:0];
        end

        assign stage_divisor[s+1]   = divisor_q;
        assign stage_remainder[s+1] = 15'(remainder_q);
      end
    end
  endgenerate

  assign result_valid   = stage_valid[STAGES];
  assign result         = stage_quotient[STAGES];
  assign result_payload = stage_payload[STAGES];
  assign result_tag     = stage_tag[STAGES];

endmodule
