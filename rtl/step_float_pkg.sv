// ============================================================================
// step_float_pkg.sv : 24-bit step float and its shared arithmetic
// ============================================================================

package step_float_pkg;

  localparam logic [23:0] STEP_ONE = 24'h210000;

  // grid magnitude m * 2^(8e) of a value
  function automatic logic [44:0] grid_magnitude(input logic [23:0] value);
    logic [3:0]  exponent_onehot;
    logic [20:0] mantissa;
    exponent_onehot = 4'b0001 << value[22:21];
    mantissa        = value[20:0];
    grid_magnitude  = ({45{exponent_onehot[0]}} & {24'd0, mantissa})
                    | ({45{exponent_onehot[1]}} & {16'd0, mantissa, 8'd0})
                    | ({45{exponent_onehot[2]}} & {8'd0, mantissa, 16'd0})
                    | ({45{exponent_onehot[3]}} & {mantissa, 24'd0});
  endfunction

  // Booth radix-4 digits of a 21-bit multiplier, as negative, two and one
  // flags of its 11 digits
  function automatic logic [32:0] booth_encode(input logic [20:0] multiplier);
    logic [22:0] padded;
    logic [10:0] one;
    logic [10:0] two;
    logic [10:0] negative;
    padded = {1'b0, multiplier, 1'b0};
    for (int j = 0; j < 11; j++) begin
      one[j]      = padded[2*j+1] ^ padded[2*j];
      two[j]      = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j])
                  | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
      negative[j] = padded[2*j+2];
    end
    return {negative, two, one};
  endfunction

  // product term trunc(G(a) G(b) / 2^24) limited to 2^45 - 1, from the
  // 42-bit mantissa product and the one-hot exponent sum
  function automatic logic [44:0] product_magnitude(
    input logic [41:0] mantissa_product,
    input logic [6:0]  shift_onehot
  );
    logic overflow;
    overflow = (shift_onehot[4] & (|mantissa_product[41:37]))
             | (shift_onehot[5] & (|mantissa_product[41:29]))
             | (shift_onehot[6] & (|mantissa_product[41:21]));
    product_magnitude = ({45{shift_onehot[0]}} & {27'd0, mantissa_product[41:24]})
                      | ({45{shift_onehot[1]}} & {19'd0, mantissa_product[41:16]})
                      | ({45{shift_onehot[2]}} & {11'd0, mantissa_product[41:8]})
                      | ({45{shift_onehot[3]}} & {3'd0, mantissa_product})
                      | ({45{shift_onehot[4]}} & {mantissa_product[36:0], 8'd0})
                      | ({45{shift_onehot[5]}} & {mantissa_product[28:0], 16'd0})
                      | ({45{shift_onehot[6]}} & {mantissa_product[20:0], 24'd0})
                      | {45{overflow}};
  endfunction

  // normal form of one sign-magnitude term below 2^45
  function automatic logic [23:0] normalize_term(
    input logic        sign,
    input logic [44:0] magnitude
  );
    if (|magnitude[44:37]) begin
      normalize_term = {sign, 2'd3, magnitude[44:24]};
    end else if (|magnitude[36:29]) begin
      normalize_term = {sign, 2'd2, magnitude[36:16]};
    end else if (|magnitude[28:21]) begin
      normalize_term = {sign, 2'd1, magnitude[28:8]};
    end else begin
      normalize_term = {sign & (|magnitude[20:0]), 2'd0, magnitude[20:0]};
    end
  endfunction

  // Normal form of the exact sum of two sign-magnitude terms, or of the
  // first term alone when pair is low. The exponent of each candidate (sum,
  // a - b, b - a, a) is found from the operands and the adders' internal
  // carries, and a zero result from the operands, so the selection settles
  // with the sum bits instead of after them.
  function automatic logic [23:0] sum_normalize(
    input logic        sign_a,
    input logic [44:0] magnitude_a,
    input logic        sign_b,
    input logic [44:0] magnitude_b,
    input logic        pair
  );
    logic [45:0]      total;
    logic [45:0]      forward;
    logic [45:0]      reverse;
    logic [2:0]       total_above;
    logic [2:0]       forward_above;
    logic [2:0]       reverse_above;
    logic [2:0]       single_above;
    logic             same;
    logic             take_total;
    logic             take_forward;
    logic             take_reverse;
    logic             take_single;
    logic             saturate;
    logic             zero;
    logic [15:0]      window;
    logic [183:0]     candidate;
    logic [3:0]       take;
    logic [20:0]      mantissa;
    logic [1:0]       exponent;

    total   = {1'b0, magnitude_a} + {1'b0, magnitude_b};
    forward = {1'b0, magnitude_a} - {1'b0, magnitude_b};
    reverse = {1'b0, magnitude_b} - {1'b0, magnitude_a};

    // exponent boundaries at bits 21, 29 and 37
    for (int i = 0; i < 3; i++) begin
      int          boundary;
      logic [44:0] high_a;
      logic [44:0] high_b;
      logic [44:0] width_mask;
      logic        carry;
      logic        borrow;
      logic        borrow_reverse;
      logic        equal;
      logic        a_next;
      logic        b_next;
      boundary       = 21 + 8 * i;
      high_a         = magnitude_a >> boundary;
      high_b         = magnitude_b >> boundary;
      width_mask     = {45{1'b1}} >> boundary;
      carry          = total[boundary] ^ magnitude_a[boundary] ^ magnitude_b[boundary];
      borrow         = forward[boundary] ^ magnitude_a[boundary] ^ magnitude_b[boundary];
      borrow_reverse = reverse[boundary] ^ magnitude_a[boundary] ^ magnitude_b[boundary];
      equal          = high_a == high_b;
      // x == y + 1 exactly when x + ~y is zero, which needs no carry chain
      a_next = (((high_a ^ ~high_b) ^ ((high_a | ~high_b) << 1)) & width_mask) == '0;
      b_next = (((high_b ^ ~high_a) ^ ((high_b | ~high_a) << 1)) & width_mask) == '0;
      total_above[i]   = (|high_a) | (|high_b) | carry;
      forward_above[i] = ~((equal & ~borrow) | (a_next & borrow));
      reverse_above[i] = ~((equal & ~borrow_reverse) | (b_next & borrow_reverse));
      single_above[i]  = |high_a;
    end

    same         = sign_a == sign_b;
    take_total   = pair & same;
    take_forward = pair & ~same & ~forward[45];
    take_reverse = pair & ~same & forward[45];
    take_single  = ~pair;
    saturate     = take_total & total[45];
    zero         = (pair & same) ? (magnitude_a == '0 && magnitude_b == '0)
                 : pair          ? (magnitude_a == magnitude_b)
                 :                 (magnitude_a == '0);

    candidate = {{1'b0, magnitude_a}, reverse, forward, total};
    take      = {take_single, take_reverse, take_forward, take_total};
    // window w of candidate c is bit 4c + w
    for (int c = 0; c < 4; c++) begin
      logic [2:0] above;
      logic       taken;
      above = c == 0 ? total_above : c == 1 ? forward_above : c == 2 ? reverse_above : single_above;
      taken = take[c];
      window[4*c +: 4] = {above[2], above[1] & ~above[2], above[0] & ~above[1], ~above[0]} & {4{taken}};
    end

    mantissa = '0;
    exponent = '0;
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 4; w++) begin
        logic chosen;
        chosen   = window[4*c + w];
        mantissa = mantissa | ({21{chosen}} & candidate[46*c + 8*w +: 21]);
        exponent = exponent | ({2{chosen}} & 2'(w));
      end
    end
    if (saturate) begin
      mantissa = '1;
      exponent = 2'd3;
    end

    sum_normalize = {(take_reverse ? sign_b : sign_a) & ~zero, exponent, mantissa};
  endfunction

  // HALF(a) of a value in normal form
  function automatic logic [23:0] half(input logic [23:0] value);
    logic [20:0] mantissa;
    logic [1:0]  exponent;
    mantissa = value[20:0];
    exponent = value[22:21];
    if (exponent != 2'd0 && mantissa[20:14] == 7'd0) begin
      half = {value[23], exponent - 2'd1, mantissa[13:0], 7'd0};
    end else begin
      half = {value[23] & (|mantissa[20:1]), exponent, 1'b0, mantissa[20:1]};
    end
  endfunction

endpackage
