// ============================================================================
// step_units_tb.sv : fused unit, adder and seed against the model
// ============================================================================

// One fused unit, one adder and the seed take new operands every cycle. The
// fused unit pairs in even residues and gives two single products in odd
// ones. The residue masks match those of lane_cases.py.
module step_units_tb;

  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  logic [167:0]     inputs [CYCLES];
  logic [95:0]      expected [CYCLES];
  logic [5:0][23:0] sources;
  logic [23:0]      determinant;
  logic [7:0][23:0] result_low;
  logic [7:0][23:0] result_high;
  logic [7:0][23:0] adder_result;
  logic [23:0]      seed;
  string            cases;
  int               count;
  int               errors = 0;
  int               checks = 0;
  longint           cycle = 0;

  step_fused_unit #(
    .SOURCES       (6),
    .ACTIVE_LOW    (8'hff),
    .SOURCE_A_LOW  ({8{9'd0}}),
    .SOURCE_B_LOW  ({8{9'd1}}),
    .HALF_A_LOW    (8'h42),
    .NEGATE_LOW    (8'h0f),
    .ACTIVE_HIGH   (8'hff),
    .SOURCE_A_HIGH ({8{9'd2}}),
    .SOURCE_B_HIGH ({8{9'd3}}),
    .HALF_B_HIGH   (8'h18),
    .NEGATE_HIGH   (8'h3c),
    .FUSED         (8'h55),
    .KEEP_LOW      (8'hff),
    .KEEP_HIGH     (8'haa),
    .PHASE         (0)
  ) u_fused (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .sources     (sources),
    .result_low  (result_low),
    .result_high (result_high)
  );

  step_adder #(
    .SOURCES  (6),
    .ACTIVE   (8'hff),
    .SOURCE_A ({8{9'd4}}),
    .SOURCE_B ({8{9'd5}}),
    .HALF_B   (8'h24),
    .NEGATE_B (8'h5a),
    .KEEP     (8'hff),
    .PHASE    (0)
  ) u_adder (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .sources     (sources),
    .result      (adder_result)
  );

  reciprocal_seed #(
    .START (0),
    .PHASE (0)
  ) u_seed (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .determinant (determinant),
    .seed        (seed)
  );

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("RESULT FAIL: no +cases directory");
      $finish;
    end
    $readmemh({cases, "/operation_inputs.hex"}, inputs);
    $readmemh({cases, "/operation_expected.hex"}, expected);
    if (!$value$plusargs("count=%d", count)) begin
      count = CYCLES;
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;
  end

  // cycle 0 is the first cycle after reset, in residue 0
  always @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;
    end
  end

  always_comb begin
    {sources[0], sources[1], sources[2], sources[3], sources[4], sources[5], determinant} =
      (!reset && cycle < count) ? inputs[cycle] : '0;
  end

  // results, each read in the cycle it becomes ready
  always @(posedge clk) begin
    if (!reset) begin
      longint started;
      started = cycle - 4;
      if (started >= 0 && started < count) begin
        checks++;
        if (result_low[started % 8] !== expected[started][95:72]
            || (started % 2 == 1 && result_high[started % 8] !== expected[started][71:48])) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d fused unit: %h %h, model %h %h, operands %h", started,
                     result_low[started % 8], result_high[started % 8],
                     expected[started][95:72], expected[started][71:48], inputs[started]);
          end
        end
      end
      started = cycle - 5;
      if (started >= 0 && started < count && started % 8 == 0) begin
        checks++;
        if (seed !== expected[started][23:0]) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d seed: %h, model %h, determinant %h", started, seed,
                     expected[started][23:0], inputs[started][23:0]);
          end
        end
      end
      started = cycle - 2;
      if (started >= 0 && started < count) begin
        checks++;
        if (adder_result[started % 8] !== expected[started][47:24]) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d adder: %h, model %h, operands %h", started,
                     adder_result[started % 8], expected[started][47:24], inputs[started]);
          end
        end
      end
      if (cycle == count + 8) begin
        $display("step units: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
          $display("RESULT PASS");
        end else begin
          $display("RESULT FAIL");
        end
        $finish;
      end
    end
  end

endmodule
