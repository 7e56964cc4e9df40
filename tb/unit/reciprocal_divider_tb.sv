// ============================================================================
// reciprocal_divider_tb.sv : every operand of the reciprocal divider
// ============================================================================

module reciprocal_divider_tb;

  localparam int LATENCY  = 14;
  localparam int OPERANDS = 32768;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        reset;
  logic        operand_valid;
  logic [15:0] operand;
  logic [15:0] operand_payload;
  logic [1:0]  operand_tag;
  logic        result_valid;
  logic [28:0] result;
  logic [15:0] result_payload;
  logic [1:0]  result_tag;

  reciprocal_divider #(
    .PAYLOAD_WIDTH (16),
    .TAG_WIDTH     (2)
  ) u_divider (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .operand_valid   (operand_valid),
    .operand         (operand),
    .operand_payload (operand_payload),
    .operand_tag     (operand_tag),
    .result_valid    (result_valid),
    .result          (result),
    .result_payload  (result_payload),
    .result_tag      (result_tag)
  );

  int issued      [$];
  int issue_cycle [$];
  int cycle        = 0;
  int checked      = 0;
  int errors       = 0;
  int next_operand = 1;

  // Operands 1 to 32768 enter in order with random gaps. The payload and the
  // tag carry the operand, so their alignment is checked with the quotient.
  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      if (result_valid) begin
        if (issued.size() == 0) begin
          errors++;
          $display("ERROR result without an operand");
        end else begin
          int divisor;
          int issued_at;
          divisor   = issued.pop_front();
          issued_at = issue_cycle.pop_front();
          if (cycle - issued_at != LATENCY || result !== 29'((64'd1 << 28) / divisor)
              || result_payload !== 16'(divisor) || result_tag !== 2'(divisor)) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR w %0d: %0d after %0d cycles, expected %0d after %0d", divisor,
                       result, cycle - issued_at, (64'd1 << 28) / divisor, LATENCY);
            end
          end
          checked++;
        end
      end
      if (next_operand <= OPERANDS && ($urandom % 5) != 0) begin
        operand_valid   <= 1'b1;
        operand         <= 16'(next_operand);
        operand_payload <= 16'(next_operand);
        issued.push_back(next_operand);
        issue_cycle.push_back(cycle + 1);
        next_operand++;
      end else begin
        operand_valid   <= 1'b0;
        operand         <= 'x;
        operand_payload <= 'x;
      end
      operand_tag <= 2'(next_operand - 1);
    end
  end

  initial begin
    reset         = 1'b1;
    operand_valid = 1'b0;
    operand_tag   = 2'd0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    wait (checked == OPERANDS || cycle > 4 * OPERANDS);
    if (errors == 0 && checked == OPERANDS) begin
      $display("PASS reciprocal_divider_tb: %0d operands, latency %0d", checked, LATENCY);
    end else begin
      $display("FAIL reciprocal_divider_tb: %0d errors, %0d of %0d checked", errors, checked, OPERANDS);
    end
    $finish;
  end

endmodule
