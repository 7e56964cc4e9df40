// ============================================================================
// result_writer.sv : result FIFO and result stream output register
// ============================================================================

module result_writer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        record_valid,
  input  logic [63:0] record_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  output logic        credit_return_writer
);

  logic        fifo_push_ready;
  logic        fifo_pop_valid;
  logic [63:0] fifo_pop_data;
  logic        output_load;
  logic        output_data_clk;
  logic        output_valid_q;
  logic [63:0] output_data_q;
  logic        output_last_q;
  logic        taken_q;

  // Credits held by the lane scheduler guarantee room for every record, so
  // the FIFO's push ready is only checked.
  sram_fifo #(
    .WIDTH       (64),
    .WRITES_WIN  (1'b1),
    .QUEUE_DEPTH (4)
  ) u_result_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push_valid  (record_valid),
    .push_data   (record_data),
    .push_ready  (fifo_push_ready),
    .pop_valid   (fifo_pop_valid),
    .pop_data    (fifo_pop_data),
    .pop_ready   (output_load)
  );

  // Scan loads the gated registers with whatever their inputs hold, so the
  // check rests from a rise of test_enable until the next reset.
`ifndef SYNTHESIS
  logic scan_seen;

  always_ff @(posedge clk) begin
    scan_seen <= ~reset & (scan_seen | test_enable);
  end

  always @(posedge clk) begin
    if (!(reset || scan_seen || test_enable)) begin
      assert (!record_valid || fifo_push_ready);
    end
  end
`endif

  // Port ready goes straight to the load enable. A registered copy would
  // offer a taken record again, or skip one, whenever it changes.
  assign output_load = res_ready | ~output_valid_q;

  // output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load & fifo_pop_valid),
    .test_enable (test_enable),
    .gated_clk   (output_data_clk)
  );

  always_ff @(posedge output_data_clk) begin
    output_data_q <= fifo_pop_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid_q <= 1'b0;
    end else if (output_load) begin
      output_valid_q <= fifo_pop_valid;
    end
  end

  // res_last is a control output, so it has a flop of its own with a reset
  // rather than the data register's bit 63, which is unknown until the first
  // record.
  always_ff @(posedge clk) begin
    if (reset) begin
      output_last_q <= 1'b0;
    end else if (output_load & fifo_pop_valid) begin
      output_last_q <= fifo_pop_data[63];
    end
  end

  assign res_valid = output_valid_q;
  assign res_data  = output_data_q;
  assign res_last  = output_last_q;

  // credit for each record taken
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= output_valid_q & res_ready;
    end
  end

  assign credit_return_writer = taken_q;

endmodule
