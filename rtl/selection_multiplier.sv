// ============================================================================
// selection_multiplier.sv : signed Booth product plus addend, carry-save out
// ============================================================================

module selection_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int MULTIPLIER_WIDTH   = 17,
  parameter int PRODUCT_WIDTH      = 35
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic        [PRODUCT_WIDTH-1:0]      addend,
  input  logic                                 addend_carry,
  output logic        [PRODUCT_WIDTH-1:0]      sum,
  output logic        [PRODUCT_WIDTH-1:0]      carry
);

  localparam int A          = MULTIPLICAND_WIDTH;
  localparam int P          = PRODUCT_WIDTH;
  localparam int BOOTH_ROWS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int ROWS       = BOOTH_ROWS + 2;

  // Each row carries its sign bit inverted, which adds 2^(A + 2i) to the
  // row; the constant row takes all of these away again.
  function automatic logic [P-1:0] sign_constant();
    logic [P-1:0] value;
    value = '0;
    for (int row = 0; row < BOOTH_ROWS; row++) begin
      if (A + 2 * row < P) begin
        value = value - (P'(1) << (A + 2 * row));
      end
    end
    return value;
  endfunction

  localparam logic [P-1:0] SIGN_CONSTANT = sign_constant();

  logic [2*BOOTH_ROWS:0]   digits;
  logic [BOOTH_ROWS-1:0]   negate;
  logic [ROWS-1:0][P-1:0]  rows;

  assign digits = {{(2 * BOOTH_ROWS - MULTIPLIER_WIDTH){multiplier[MULTIPLIER_WIDTH-1]}}, multiplier, 1'b0};

  // radix-4 Booth rows
  for (genvar row = 0; row < BOOTH_ROWS; row++) begin : g_booth
    logic [2:0] triplet;
    logic       single;
    logic       double;
    logic [A:0] selected;
    logic [A:0] signed_row;
    logic [P-1:0] placed;

    assign triplet     = digits[2*row+2:2*row];
    assign single      = triplet[1] ^ triplet[0];
    assign double      = (triplet == 3'b100) | (triplet == 3'b011);
    assign negate[row] = triplet[2];
    assign selected    = ({(A + 1){single}} & {multiplicand[A-1], multiplicand})
                       | ({(A + 1){double}} & {multiplicand, 1'b0});
    assign signed_row  = selected ^ {(A + 1){negate[row]}};

    if (row == 0) begin : g_first
      assign placed = P'({~signed_row[A], signed_row[A-1:0]});
    end
    else begin : g_next
      assign placed = (P'({~signed_row[A], signed_row[A-1:0]}) << (2 * row))
                    | (P'(negate[row-1]) << (2 * row - 2));
    end

    assign rows[row] = placed;
  end

  // The last negation bit lies below the lowest bit of the constant only
  // while MULTIPLIER_WIDTH does not exceed MULTIPLICAND_WIDTH.
  assign rows[BOOTH_ROWS] = SIGN_CONSTANT
                          | (P'(negate[BOOTH_ROWS-1]) << (2 * BOOTH_ROWS - 2))
                          | P'(addend_carry);

  assign rows[BOOTH_ROWS+1] = addend;

  selection_compressor #(
    .WIDTH (P),
    .ROWS  (ROWS)
  ) u_compressor (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
