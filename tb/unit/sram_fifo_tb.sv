// ============================================================================
// sram_fifo_tb.sv : random push, pop and stall bench of sram_fifo
// ============================================================================

module sram_fifo_tb;

  parameter int WIDTH       = 32;
  parameter bit WRITES_WIN  = 1'b0;
  parameter int QUEUE_DEPTH = 2;
  parameter int CYCLES      = 200000;

  // The result FIFO's source holds 256 credits, so it never offers more.
  localparam int CAPACITY = WRITES_WIN ? 256 : 256 + QUEUE_DEPTH;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             test_enable = 1'b0;
  logic             push_valid = 1'b0;
  logic             push_ready;
  logic [WIDTH-1:0] push_data = '0;
  logic             pop_valid;
  logic             pop_ready = 1'b0;
  logic [WIDTH-1:0] pop_data;

  sram_fifo #(
    .WIDTH       (WIDTH),
    .WRITES_WIN  (WRITES_WIN),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .*
  );

  always #5 clk = ~clk;

  logic [WIDTH-1:0] expected [$];
  int               errors;
  int               pushes;
  int               pops;
  int               held;
  int               max_held;
  int               seed;
  int               cycle;
  int               push_percent = 50;
  int               pop_percent = 50;
  bit               push_taken;
  bit               random_mode = 1'b1;
  bit               random_resets = 1'b1;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Random source and sink
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge. An offered push stays unchanged
  // until it is taken, as a valid/ready source must.
  always @(negedge clk) begin
    cycle++;
    if (reset) begin
      push_valid = 1'b0;
      pop_ready  = 1'b0;
    end else if (random_mode) begin
      if (cycle % 3000 == 0) begin
        case ($urandom % 8)
          0: begin push_percent = 100; pop_percent = 100; end
          1: begin push_percent = 100; pop_percent = 0;   end
          2: begin push_percent = 0;   pop_percent = 100; end
          3: begin push_percent = 25;  pop_percent = 100; end
          4: begin push_percent = 100; pop_percent = 3;   end
          5: begin push_percent = 10;  pop_percent = 90;  end
          6: begin push_percent = 90;  pop_percent = 10;  end
          default: begin
            push_percent = $urandom % 101;
            pop_percent  = $urandom % 101;
          end
        endcase
      end
      if (!push_valid || push_taken) begin
        push_valid = ($urandom % 100) < push_percent;
        push_data  = random_word();
      end
      if (WRITES_WIN && held >= CAPACITY) begin
        push_valid = 1'b0;
      end
      pop_ready = ($urandom % 100) < pop_percent;
    end
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    push_taken <= push_valid && push_ready;
    if (reset) begin
      expected.delete();
      held = 0;
    end else begin
      if (^{push_ready, pop_valid} === 1'bx) begin
        fail("unknown push_ready or pop_valid");
      end
      if (pop_valid && pop_ready) begin
        if (expected.size() == 0) begin
          fail("pop from an empty FIFO");
        end else begin
          if (pop_data !== expected[0]) begin
            fail($sformatf("popped %h, expected %h", pop_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        pops++;
        held--;
      end
      if (push_valid && push_ready) begin
        expected.push_back(push_data);
        pushes++;
        held++;
      end
      if (WRITES_WIN && push_valid && !push_ready) begin
        fail($sformatf("push refused with %0d words held", held));
      end
      if (held > CAPACITY) begin
        fail($sformatf("%0d words held", held));
      end
      if (held > max_held) begin
        max_held = held;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  initial begin
    @(negedge clk);
    forever begin
      repeat (2000 + $urandom % 20000) @(posedge clk);
      if (random_resets) begin
        reset <= 1'b1;
        repeat (1 + $urandom % 3) @(posedge clk);
        reset <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Directed checks
  // --------------------------------------------------------------------------

  task automatic restart();
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
  endtask

  // With pop stalled the FIFO takes exactly its capacity.
  task automatic check_capacity();
    restart();
    pop_ready = 1'b0;
    for (int c = 0; c < 2000; c++) begin
      push_valid = (held < CAPACITY) || !WRITES_WIN;
      push_data  = random_word();
      @(negedge clk);
    end
    push_valid = 1'b0;
    if (held != CAPACITY) begin
      fail($sformatf("%0d words held with pop stalled, expected %0d", held, CAPACITY));
    end
    pop_ready = 1'b1;
    repeat (CAPACITY * 4 / QUEUE_DEPTH + 50) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words left after draining a full FIFO", expected.size()));
    end
  endtask

  // A slot of the queue is held four cycles from request to pop, so the
  // drain gives QUEUE_DEPTH words in four cycles, less one for each write
  // that takes the port when writes win.
  task automatic check_drain_rate(input int write_interval);
    int gaps;
    int allowed;
    restart();
    pop_ready = 1'b0;
    for (int i = 0; i < 200; i++) begin
      push_valid = 1'b1;
      push_data  = random_word();
      @(negedge clk);
      while (!push_taken) begin
        @(negedge clk);
      end
    end
    push_valid = 1'b0;
    repeat (10) @(negedge clk);
    pop_ready = 1'b1;
    gaps = 0;
    for (int c = 0; c < 120; c++) begin
      push_valid = (write_interval != 0) && (c % write_interval == 0);
      push_data  = random_word();
      @(negedge clk);
      if (c >= 6 && !pop_valid) begin
        gaps++;
      end
    end
    push_valid = 1'b0;
    allowed = 114 - 114 * QUEUE_DEPTH / 4;
    if (write_interval != 0 && WRITES_WIN) begin
      allowed += 114 / write_interval + 1;
    end
    $display("drain, write interval %0d: %0d gaps in 114 cycles, %0d allowed", write_interval, gaps, allowed);
    if (gaps > allowed || (write_interval == 0 && gaps != allowed)) begin
      fail("drain rate");
    end
    repeat (400) @(negedge clk);
    if (expected.size() != 0 || pop_valid) begin
      fail($sformatf("%0d words left after the drain", expected.size()));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (CYCLES) @(negedge clk);
    random_mode   = 1'b0;
    random_resets = 1'b0;
    push_valid    = 1'b0;
    check_capacity();
    check_drain_rate(0);
    check_drain_rate(4);
    $display("sram_fifo_tb WIDTH %0d WRITES_WIN %0d QUEUE_DEPTH %0d: %0d pushes, %0d pops, %0d held at most, %0d errors",
             WIDTH, WRITES_WIN, QUEUE_DEPTH, pushes, pops, max_held, errors);
    $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
