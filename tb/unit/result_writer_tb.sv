// ============================================================================
// result_writer_tb.sv : random res_ready bench of result_writer
// ============================================================================

module result_writer_tb;

  parameter int CYCLES = 200000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        record_valid = 1'b0;
  logic [63:0] record_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        credit_return_writer;

  result_writer dut (
    .*
  );

  always #5 clk = ~clk;

  logic [63:0] expected [$];
  int          errors;
  int          sent;
  int          taken;
  int          returned;
  int          credits;
  int          seed;
  int          cycle;
  int          record_percent = 25;
  int          ready_mode;
  logic        offered_valid;
  logic [63:0] offered_data;
  bit          offered_taken;
  bit          reset_seen;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Records under credit and res_ready patterns
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    cycle++;
    if (cycle % 2500 == 0) begin
      ready_mode     = $urandom % 6;
      record_percent = ($urandom % 4 == 0) ? 100 : 25;
    end
    record_valid = !reset && credits > 0 && ($urandom % 100) < record_percent;
    record_data  = {$urandom, $urandom};
    case (ready_mode)
      0:       res_ready = 1'b1;
      1:       res_ready = 1'b0;
      2:       res_ready = $urandom % 2;
      3:       res_ready = ($urandom % 8) == 0;
      4:       res_ready = ($urandom % 8) != 0;
      default: res_ready = cycle % 2;
    endcase
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      expected.delete();
      credits       = 256;
      offered_valid = 1'b0;
    end else begin
      if (^{res_valid, credit_return_writer} === 1'bx) begin
        fail("unknown res_valid or credit return");
      end
      if (offered_valid && !offered_taken && (!res_valid || res_data !== offered_data)) begin
        fail("offered record changed before it was taken");
      end
      if (res_valid && res_last !== res_data[63]) begin
        fail("res_last differs from bit 63");
      end
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail("record that was never written");
        end else begin
          if (res_data !== expected[0]) begin
            fail($sformatf("record %h, expected %h", res_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        taken++;
      end
      if (credit_return_writer) begin
        credits++;
        returned++;
      end
      if (record_valid) begin
        expected.push_back(record_data);
        credits--;
        sent++;
      end
      if (credits < 0 || credits > 256) begin
        fail($sformatf("%0d credits", credits));
      end
      offered_valid = res_valid;
      offered_data  = res_data;
      offered_taken = res_valid && res_ready;
    end
  end

  // res_valid is low from the edge after reset reaches the writer
  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset && reset_seen && res_valid !== 1'b0) begin
      fail("res_valid high during reset");
    end
  end

  // --------------------------------------------------------------------------
  // Run with resets in mid-traffic, then drain
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    reset = 1'b0;
    fork
      begin
        forever begin
          repeat (3000 + $urandom % 30000) @(negedge clk);
          reset = 1'b1;
          repeat (1 + $urandom % 4) @(negedge clk);
          reset = 1'b0;
        end
      end
      begin
        repeat (CYCLES) @(negedge clk);
      end
    join_any
    disable fork;
    record_percent = 0;
    ready_mode     = 0;
    repeat (2000) @(negedge clk);
    if (expected.size() != 0 || credits != 256) begin
      fail($sformatf("after the drain %0d records left and %0d credits", expected.size(), credits));
    end
    $display("result_writer_tb: %0d records written, %0d taken, %0d credits returned, %0d errors",
             sent, taken, returned, errors);
    $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
