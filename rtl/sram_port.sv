// ============================================================================
// sram_port.sv : registered two-requester port of one SRAM
// ============================================================================

module sram_port #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,

  input  logic             a_enable,
  input  logic             a_write,
  input  logic [7:0]       a_address,
  input  logic [WIDTH-1:0] a_write_data,

  input  logic             b_enable,
  input  logic             b_write,
  input  logic [7:0]       b_address,
  input  logic [WIDTH-1:0] b_write_data,

  output logic [WIDTH-1:0] read_data
);

  logic             request_enable_q;
  logic             request_write_q;
  logic [7:0]       request_address_q;
  logic [WIDTH-1:0] request_write_data_q;
  logic [WIDTH-1:0] macro_read_data;
  logic [WIDTH-1:0] read_capture_q;
  logic             read_issued_q;
  logic             request_clk;
  logic             capture_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (a_enable | b_enable),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    request_enable_q <= a_enable | b_enable;
    read_issued_q    <= request_enable_q & ~request_write_q;
  end

  // request register, requester a first
  always_ff @(posedge request_clk) begin
    if (a_enable) begin
      request_write_q      <= a_write;
      request_address_q    <= a_address;
      request_write_data_q <= a_write_data;
    end else begin
      request_write_q      <= b_write;
      request_address_q    <= b_address;
      request_write_data_q <= b_write_data;
    end
  end

  generate
    if (WIDTH == 128) begin : g_256x128
      sram_256x128 u_sram (
        .clk          (clk),
        .enable       (request_enable_q),
        .write_enable (request_write_q),
        .address      (request_address_q),
        .write_data   (request_write_data_q),
        .read_data    (macro_read_data)
      );
    end else if (WIDTH == 64) begin : g_256x64
      sram_256x64 u_sram (
        .clk          (clk),
        .enable       (request_enable_q),
        .write_enable (request_write_q),
        .address      (request_address_q),
        .write_data   (request_write_data_q),
        .read_data    (macro_read_data)
      );
    end else begin : g_256x32
      sram_256x32 u_sram (
        .clk          (clk),
        .enable       (request_enable_q),
        .write_enable (request_write_q),
        .address      (request_address_q),
        .write_data   (request_write_data_q),
        .read_data    (macro_read_data)
      );
    end
  endgenerate

  // read capture next to the macro
  always_ff @(posedge capture_clk) begin
    read_capture_q <= macro_read_data;
  end

  assign read_data = read_capture_q;

endmodule
