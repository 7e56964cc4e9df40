// ============================================================================
// register_apb.sv : APB target, staged settings and counter copies
// ============================================================================

module register_apb
  import v0f_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic             pclk,
  input  logic             reset,
  input  logic             reset_early,
  input  logic             test_enable,

  input  logic             apb_sel,
  input  logic             apb_enable,
  input  logic             apb_write,
  input  logic [11:0]      apb_addr,
  input  logic [31:0]      apb_wdata,
  output logic [31:0]      apb_rdata,
  output logic             apb_ready,
  output logic             apb_slverr,

  output settings_t        staged_settings,
  output logic             apply_request,
  input  logic             apply_ack,
  output logic             snapshot_request,
  input  logic             snapshot_ack,
  input  logic [7:0][31:0] snapshot_counters
);

  localparam int SETTING_COUNT = 16;

  localparam logic [31:0] ID_VALUE = {28'h5630460, 4'(LANES)};

  // step floats are 24 bits, the other settings 16
  function automatic int setting_width(input int index);
    if (index == 1 || index == 3 || index == 4) begin
      return 24;
    end
    return 16;
  endfunction

  // bit position of a setting in settings_t, first setting highest
  function automatic int setting_lsb(input int index);
    int lsb;
    lsb = 0;
    for (int j = index + 1; j < SETTING_COUNT; j++) begin
      lsb += setting_width(j);
    end
    return lsb;
  endfunction

  // --------------------------------------------------------------------------
  // Handshake acknowledges from clk
  // --------------------------------------------------------------------------

  logic apply_ack_sync;
  logic snapshot_ack_sync;
  logic apply_busy;
  logic snapshot_busy;
  logic apply_request_q;
  logic snapshot_request_q;

  synchronizer u_apply_ack_sync (
    .clk (pclk),
    .d   (apply_ack),
    .q   (apply_ack_sync)
  );

  synchronizer u_snapshot_ack_sync (
    .clk (pclk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  assign apply_busy    = apply_request_q | apply_ack_sync;
  assign snapshot_busy = snapshot_request_q | snapshot_ack_sync;

  // --------------------------------------------------------------------------
  // Setup-phase decode
  // --------------------------------------------------------------------------

  logic [9:0]  word;
  logic        is_id;
  logic        is_control;
  logic        is_setting;
  logic        is_counter;
  logic [3:0]  setting_index;
  logic [2:0]  counter_index;
  logic        listed;
  logic        read_only;
  logic        busy_write;
  logic        access_error;
  logic        capture;
  logic        access;
  logic        write_fire;

  logic [23:0] staged_word [SETTING_COUNT];
  logic [31:0] counter_copy_q [8];
  logic [31:0] read_value;

  assign word          = apb_addr[11:2];
  assign is_id         = word == 10'd0;
  assign is_control    = word == 10'd1;
  assign is_setting    = (word >= 10'd4) & (word <= 10'd19);
  assign is_counter    = word[9:3] == 7'd4;
  assign setting_index = 4'(word - 10'd4);
  assign counter_index = word[2:0];

  assign listed     = is_id | is_control | is_setting | is_counter;
  assign read_only  = is_id | is_counter;
  assign busy_write = (apply_busy & (is_setting | (is_control & apb_wdata[0])))
                    | (snapshot_busy & is_control & apb_wdata[1]);

  assign access_error = ~listed | (apb_write & (read_only | busy_write));

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_control) begin
      read_value = {30'd0, snapshot_busy, apply_busy};
    end
    if (is_setting) begin
      read_value = {8'd0, staged_word[setting_index]};
    end
    if (is_counter) begin
      read_value = counter_copy_q[counter_index];
    end
  end

  // An access phase met with ready low (one held across a reset) is taken
  // as its own setup phase, and ready stays low for it one more cycle.
  assign capture    = apb_sel & (~apb_enable | ~apb_ready);
  assign access     = apb_sel & apb_enable & apb_ready;
  assign write_fire = access & apb_write & ~apb_slverr;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic apb_ready_q;
  logic apb_slverr_q;
  logic rdata_clk;

  always_ff @(posedge pclk) begin
    apb_ready_q <= ~reset_early & ~(reset & apb_sel & apb_enable);
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_slverr_q <= 1'b0;
    end else begin
      apb_slverr_q <= capture & access_error;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (reset | capture),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      apb_rdata <= 32'd0;
    end else begin
      apb_rdata <= read_value;
    end
  end

  assign apb_ready  = apb_ready_q;
  assign apb_slverr = apb_slverr_q;

  // --------------------------------------------------------------------------
  // Staged settings
  // --------------------------------------------------------------------------

  generate
    for (genvar k = 0; k < SETTING_COUNT; k++) begin : g_setting
      localparam int WIDTH = setting_width(k);
      localparam int LSB   = setting_lsb(k);

      logic [WIDTH-1:0] value_q;
      logic             setting_clk;

      clock_gate u_setting_gate (
        .clk         (pclk),
        .enable      (reset | (write_fire & is_setting & (setting_index == 4'(k)))),
        .test_enable (test_enable),
        .gated_clk   (setting_clk)
      );

      always_ff @(posedge setting_clk) begin
        if (reset) begin
          value_q <= SETTINGS_RESET[LSB +: WIDTH];
        end else begin
          value_q <= apb_wdata[WIDTH-1:0];
        end
      end

      assign staged_settings[LSB +: WIDTH] = value_q;
      assign staged_word[k]                = 24'(value_q);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Apply and snapshot requests
  // --------------------------------------------------------------------------

  // Each request is a level held until its acknowledge is seen. The staged
  // settings stay unchanged meanwhile, because writes to them are refused
  // while APPLY reads 1.
  always_ff @(posedge pclk) begin
    if (reset) begin
      apply_request_q    <= 1'b0;
      snapshot_request_q <= 1'b0;
    end else begin
      if (apply_ack_sync) begin
        apply_request_q <= 1'b0;
      end else if (write_fire & is_control & apb_wdata[0]) begin
        apply_request_q <= 1'b1;
      end
      if (snapshot_ack_sync) begin
        snapshot_request_q <= 1'b0;
      end else if (write_fire & is_control & apb_wdata[1]) begin
        snapshot_request_q <= 1'b1;
      end
    end
  end

  assign apply_request    = apply_request_q;
  assign snapshot_request = snapshot_request_q;

  // --------------------------------------------------------------------------
  // Counter copies
  // --------------------------------------------------------------------------

  // Crossing from clk: the snapshot bus is sampled only in the cycle in
  // which the synchronized acknowledge meets the request still held. The core
  // wrote it before raising the acknowledge and changes it again only on the
  // next request, so it is stable here.
  logic copy_load;
  logic copy_clk;

  assign copy_load = snapshot_request_q & snapshot_ack_sync;

  clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (reset | copy_load),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (reset) begin
        counter_copy_q[i] <= 32'd0;
      end else begin
        counter_copy_q[i] <= snapshot_counters[i];
      end
    end
  end

endmodule
