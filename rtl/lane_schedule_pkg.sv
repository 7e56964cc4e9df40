// ============================================================================
// lane_schedule_pkg.sv : modulo reservation table of the Newton lane
// ============================================================================

package lane_schedule_pkg;

  // ==========================================================================
  // Timing of a step, in cycles from issue
  // ==========================================================================

  localparam int INTERVAL        = 8;
  localparam int CONTEXTS        = 5;
  localparam int PRODUCT_LATENCY = 4;
  localparam int ADD_LATENCY     = 2;
  localparam int SEED_LATENCY    = 5;
  localparam int READ_CYCLE      = 3;
  localparam int TRACK_READY     = READ_CYCLE + 4;
  localparam int FLOOR_TEST      = 32;
  localparam int STEP_TEST       = 34;
  localparam int OUTCOME         = 35;
  localparam int WRITEBACK       = 36;
  localparam int ROTATION        = CONTEXTS * INTERVAL - 1;
  localparam int COPIES          = 5;

  localparam int FUSED_UNITS = 4;
  localparam int ADDERS      = 2;

  // ==========================================================================
  // Values of a step
  // ==========================================================================

  typedef enum logic [5:0] {
    // constant and context
    V_ONE, V_S1, V_S2, V_KAPPA1, V_KAPPA2, V_A, V_C, V_X,
    // track fields
    V_X01, V_Y01, V_Z01, V_C01, V_N01, V_T1,
    V_X02, V_Y02, V_Z02, V_C02, V_N02, V_T2,
    // helix evaluation
    V_THETA1, V_THETA2, V_Q1, V_Q2, V_ST1, V_ST2, V_H1, V_H2,
    V_CS1, V_CS2, V_SN1, V_SN2,
    V_DX1, V_DX2, V_DY1, V_DY2, V_DZ1, V_DZ2,
    V_PX1, V_PX2, V_PY1, V_PY2, V_PZ1, V_PZ2,
    // residual, normal matrix and solve
    V_RX, V_RY, V_RZ, V_BDOT, V_B,
    V_D1DOT, V_D1Z, V_D1, V_D2DOT, V_D2Z, V_D2,
    V_DET, V_N1, V_N2, V_SEED, V_STEP1, V_STEP2, V_S1NEXT, V_S2NEXT
  } value_e;

  localparam int VALUES  = 63;
  localparam int SOURCES = VALUES * COPIES;

  function automatic bit is_context(value_e value);
    return value >= V_S1 && value <= V_X;
  endfunction

  function automatic bit is_track(value_e value);
    return value >= V_X01 && value <= V_T2;
  endfunction

  // ==========================================================================
  // Lane interface
  // ==========================================================================

  // constants of an admitted pair, index 1 the positive track
  typedef struct packed {
    logic [7:0]  positive_index;
    logic [7:0]  negative_index;
    logic [23:0] kappa1;
    logic [23:0] kappa2;
    logic [23:0] a;
    logic [23:0] c;
    logic [23:0] x;
  } pair_constants_t;

  typedef struct packed {
    logic [23:0] x0;
    logic [23:0] y0;
    logic [23:0] z0;
    logic [23:0] c0;
    logic [23:0] n0;
    logic [23:0] t;
  } helix_fields_t;

  // track words of one pair in float form, and the raw fields of the record
  typedef struct packed {
    helix_fields_t positive;
    helix_fields_t negative;
    logic [15:0]   tan_lambda_pos;
    logic [15:0]   tan_lambda_neg;
    logic [15:0]   q_over_pt_pos;
    logic [15:0]   q_over_pt_neg;
  } track_fields_t;

  // ==========================================================================
  // Operations
  // ==========================================================================

  typedef enum logic [1:0] {MULTIPLY, DOT, ADD, SEED} kind_e;

  // An operand is its value with a negate and a half flag. An operation is
  // kind, unit, high array, start cycle, result and four operands, 50 bits.
  localparam int OPERAND_BITS   = 8;
  localparam int OPERATION_BITS = 18 + 4 * OPERAND_BITS;

  localparam logic LOW  = 1'b0;
  localparam logic HIGH = 1'b1;

  function automatic logic [7:0] use_value(value_e value);
    return {value, 1'b0, 1'b0};
  endfunction

  function automatic logic [7:0] negate(value_e value);
    return {value, 1'b1, 1'b0};
  endfunction

  function automatic logic [7:0] half_of(value_e value);
    return {value, 1'b0, 1'b1};
  endfunction

  function automatic logic [7:0] negate_half(value_e value);
    return {value, 1'b1, 1'b1};
  endfunction

  function automatic value_e operand_value(logic [7:0] operand);
    return value_e'(operand[7:2]);
  endfunction

  function automatic logic operand_negate(logic [7:0] operand);
    return operand[1];
  endfunction

  function automatic logic operand_half(logic [7:0] operand);
    return operand[0];
  endfunction

  // operands a, b go to the low array (operand a to its first port), c, d to
  // the high array; a single product uses a, b on the array it names
  function automatic logic [49:0] multiply(int unit, logic high, int start, value_e result,
                                           logic [7:0] a, logic [7:0] b);
    return {MULTIPLY, 3'(unit), high, 6'(start), result, a, b, 16'd0};
  endfunction

  function automatic logic [49:0] dot(int unit, int start, value_e result,
                                      logic [7:0] a, logic [7:0] b, logic [7:0] c, logic [7:0] d);
    return {DOT, 3'(unit), LOW, 6'(start), result, a, b, c, d};
  endfunction

  function automatic logic [49:0] add(int unit, int start, value_e result,
                                      logic [7:0] a, logic [7:0] b);
    return {ADD, 3'(unit), LOW, 6'(start), result, a, b, 16'd0};
  endfunction

  function automatic logic [49:0] seed(int start, value_e result, logic [7:0] a);
    return {SEED, 3'd0, LOW, 6'(start), result, a, 24'd0};
  endfunction

  function automatic kind_e kind_of(logic [49:0] operation);
    return kind_e'(operation[49:48]);
  endfunction

  function automatic int unit_of(logic [49:0] operation);
    return int'(operation[47:45]);
  endfunction

  function automatic logic high_of(logic [49:0] operation);
    return operation[44];
  endfunction

  function automatic int start_of(logic [49:0] operation);
    return int'(operation[43:38]);
  endfunction

  function automatic int residue_of(logic [49:0] operation);
    return int'(operation[43:38]) % INTERVAL;
  endfunction

  function automatic value_e result_of(logic [49:0] operation);
    return value_e'(operation[37:32]);
  endfunction

  function automatic logic [7:0] operand_of(logic [49:0] operation, int index);
    logic [31:0] operands;
    operands = operation[31:0];
    return operands[8 * (3 - index) +: 8];
  endfunction

  function automatic int operand_count(kind_e kind);
    case (kind)
      DOT:     return 4;
      SEED:    return 1;
      default: return 2;
    endcase
  endfunction

  // ==========================================================================
  // Reservation table, by start cycle
  // ==========================================================================

  localparam int OPERATIONS = 43;

  localparam logic [OPERATIONS*OPERATION_BITS-1:0] SCHEDULE = {
    multiply (0, LOW,   0, V_THETA1, use_value (V_S1),     use_value (V_KAPPA1)),
    multiply (0, HIGH,  0, V_THETA2, use_value (V_KAPPA2), use_value (V_S2)),
    multiply (1, HIGH,  4, V_ST1,    use_value (V_S1),     use_value (V_THETA1)),
    multiply (0, LOW,   4, V_ST2,    use_value (V_THETA2), use_value (V_S2)),
    multiply (3, LOW,   5, V_Q1,     use_value (V_THETA1), use_value (V_THETA1)),
    multiply (3, HIGH,  5, V_Q2,     use_value (V_THETA2), use_value (V_THETA2)),
    multiply (2, HIGH,  7, V_DZ2,    use_value (V_S2),     use_value (V_T2)),
    dot      (3,        8, V_DX2,    use_value (V_S2),     use_value (V_C02),
                                     half_of (V_ST2),      negate (V_N02)),
    dot      (2,        8, V_DY1,    use_value (V_S1),     use_value (V_N01),
                                     half_of (V_ST1),      use_value (V_C01)),
    multiply (1, HIGH,  8, V_DZ1,    use_value (V_S1),     use_value (V_T1)),
    dot      (2,        9, V_DX1,    use_value (V_S1),     use_value (V_C01),
                                     half_of (V_ST1),      negate (V_N01)),
    dot      (3,        9, V_DY2,    half_of (V_ST2),      use_value (V_C02),
                                     use_value (V_S2),     use_value (V_N02)),
    add      (0,        9, V_H1,     use_value (V_ONE),    negate_half (V_Q1)),
    add      (1,        9, V_H2,     use_value (V_ONE),    negate_half (V_Q2)),
    dot      (1,       11, V_CS1,    use_value (V_C01),    use_value (V_H1),
                                     use_value (V_N01),    negate (V_THETA1)),
    dot      (3,       11, V_CS2,    use_value (V_H2),     use_value (V_C02),
                                     negate (V_THETA2),    use_value (V_N02)),
    dot      (2,       11, V_SN1,    use_value (V_H1),     use_value (V_N01),
                                     use_value (V_THETA1), use_value (V_C01)),
    dot      (0,       11, V_SN2,    use_value (V_THETA2), use_value (V_C02),
                                     use_value (V_N02),    use_value (V_H2)),
    add      (0,       11, V_PZ2,    use_value (V_Z02),    use_value (V_DZ2)),
    add      (1,       12, V_PX2,    use_value (V_X02),    use_value (V_DX2)),
    add      (0,       12, V_PY1,    use_value (V_Y01),    use_value (V_DY1)),
    add      (1,       13, V_PX1,    use_value (V_DX1),    use_value (V_X01)),
    add      (0,       13, V_PZ1,    use_value (V_DZ1),    use_value (V_Z01)),
    add      (0,       14, V_PY2,    use_value (V_DY2),    use_value (V_Y02)),
    dot      (0,       15, V_BDOT,   use_value (V_CS2),    use_value (V_CS1),
                                     use_value (V_SN1),    use_value (V_SN2)),
    add      (1,       15, V_RX,     use_value (V_PX1),    negate (V_PX2)),
    add      (0,       15, V_RZ,     use_value (V_PZ1),    negate (V_PZ2)),
    add      (0,       16, V_RY,     use_value (V_PY1),    negate (V_PY2)),
    multiply (0, HIGH, 17, V_D1Z,    use_value (V_T1),     use_value (V_RZ)),
    multiply (0, LOW,  17, V_D2Z,    use_value (V_T2),     use_value (V_RZ)),
    dot      (0,       18, V_D1DOT,  use_value (V_RX),     use_value (V_CS1),
                                     use_value (V_SN1),    use_value (V_RY)),
    dot      (2,       18, V_D2DOT,  use_value (V_RX),     use_value (V_CS2),
                                     use_value (V_SN2),    use_value (V_RY)),
    add      (1,       19, V_B,      use_value (V_X),      use_value (V_BDOT)),
    dot      (2,       21, V_DET,    use_value (V_A),      use_value (V_C),
                                     use_value (V_B),      negate (V_B)),
    add      (1,       22, V_D1,     use_value (V_D1Z),    use_value (V_D1DOT)),
    add      (1,       24, V_D2,     use_value (V_D2Z),    use_value (V_D2DOT)),
    seed     (         25, V_SEED,   use_value (V_DET)),
    dot      (1,       26, V_N1,     use_value (V_B),      use_value (V_D2),
                                     negate (V_D1),        use_value (V_C)),
    dot      (3,       26, V_N2,     use_value (V_A),      use_value (V_D2),
                                     negate (V_D1),        use_value (V_B)),
    multiply (3, LOW,  30, V_STEP1,  use_value (V_N1),     use_value (V_SEED)),
    multiply (3, HIGH, 30, V_STEP2,  use_value (V_N2),     use_value (V_SEED)),
    add      (1,       34, V_S1NEXT, use_value (V_S1),     use_value (V_STEP1)),
    add      (0,       34, V_S2NEXT, use_value (V_S2),     use_value (V_STEP2))
  };

  // operation i of the table, in the order written above
  function automatic logic [49:0] operation(int i);
    return SCHEDULE[(OPERATIONS - 1 - i) * OPERATION_BITS +: OPERATION_BITS];
  endfunction

  // ==========================================================================
  // Derived timing
  // ==========================================================================

  function automatic int latency(kind_e kind);
    case (kind)
      ADD:     return ADD_LATENCY;
      SEED:    return SEED_LATENCY;
      default: return PRODUCT_LATENCY;
    endcase
  endfunction

  function automatic int producer(value_e value);
    for (int i = 0; i < OPERATIONS; i++) begin
      if (result_of(operation(i)) == value) begin
        return i;
      end
    end
    return -1;
  endfunction

  // first cycle in which a value can be selected
  function automatic int ready(value_e value);
    logic [49:0] made;
    if (value == V_ONE || is_context(value)) begin
      return 0;
    end
    if (is_track(value)) begin
      return TRACK_READY;
    end
    made = operation(producer(value));
    return start_of(made) + latency(kind_of(made));
  endfunction

  // cycle of the residue in which a value register loads, counted from issue
  function automatic int load_residue(value_e value);
    return (ready(value) + INTERVAL - 1) % INTERVAL;
  endfunction

  // Source of a value selected in a cycle: the ring stage for the context,
  // the register or one of its copies otherwise. Each copy holds the value
  // one interval longer.
  function automatic int copy_of(value_e value, int cycle);
    if (value == V_ONE) begin
      return 0;
    end
    if (is_context(value)) begin
      return cycle / INTERVAL;
    end
    return (cycle - ready(value)) / INTERVAL;
  endfunction

  function automatic logic [8:0] source(value_e value, int cycle);
    return 9'(int'(value) * COPIES + copy_of(value, cycle));
  endfunction

  function automatic bit is_candidate(value_e value);
    return value == V_PX1 || value == V_PY1 || value == V_PZ1 || value == V_CS1 || value == V_SN1
        || value == V_PX2 || value == V_PY2 || value == V_PZ2 || value == V_CS2 || value == V_SN2;
  endfunction

  // copies a result or track register needs behind it
  function automatic int copies_needed(value_e value);
    int needed;
    needed = 0;
    for (int i = 0; i < OPERATIONS; i++) begin
      for (int k = 0; k < operand_count(kind_of(operation(i))); k++) begin
        if (operand_value(operand_of(operation(i), k)) == value &&
            copy_of(value, start_of(operation(i))) > needed) begin
          needed = copy_of(value, start_of(operation(i)));
        end
      end
    end
    if (is_candidate(value) && copy_of(value, WRITEBACK) > needed) begin
      needed = copy_of(value, WRITEBACK);
    end
    if (value == V_DET && copy_of(value, FLOOR_TEST) > needed) begin
      needed = copy_of(value, FLOOR_TEST);
    end
    if ((value == V_STEP1 || value == V_STEP2) && copy_of(value, STEP_TEST) > needed) begin
      needed = copy_of(value, STEP_TEST);
    end
    if ((value == V_S1NEXT || value == V_S2NEXT) && copy_of(value, ROTATION) > needed) begin
      needed = copy_of(value, ROTATION);
    end
    return needed;
  endfunction

  // copies of the raw track fields the candidate record carries
  localparam int RAW_COPIES = (WRITEBACK - TRACK_READY) / INTERVAL;

  // ==========================================================================
  // Selects of each unit, by the residue an operation starts in
  // ==========================================================================

  // A source table holds one 9-bit source per residue, residue 0 lowest.

  function automatic bit on_array(logic [49:0] entry, int unit, logic high);
    return unit_of(entry) == unit &&
           (kind_of(entry) == DOT || (kind_of(entry) == MULTIPLY && high_of(entry) == high));
  endfunction

  function automatic logic [7:0] array_active(int unit, logic high);
    logic [7:0] active;
    active = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_array(operation(i), unit, high)) begin
        active[residue_of(operation(i))] = 1'b1;
      end
    end
    return active;
  endfunction

  // port 0 takes the first operand of the array's product, port 1 the second
  function automatic logic [7:0] array_operand(logic [49:0] entry, logic high, int port);
    if (kind_of(entry) == DOT && high) begin
      return operand_of(entry, 2 + port);
    end
    return operand_of(entry, port);
  endfunction

  function automatic logic [71:0] array_source(int unit, logic high, int port);
    logic [71:0] selects;
    selects = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_array(operation(i), unit, high)) begin
        selects[9 * residue_of(operation(i)) +: 9] =
          source(operand_value(array_operand(operation(i), high, port)), start_of(operation(i)));
      end
    end
    return selects;
  endfunction

  function automatic logic [7:0] array_half(int unit, logic high, int port);
    logic [7:0] halves;
    halves = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_array(operation(i), unit, high)) begin
        halves[residue_of(operation(i))] = operand_half(array_operand(operation(i), high, port));
      end
    end
    return halves;
  endfunction

  function automatic logic [7:0] array_negate(int unit, logic high);
    logic [7:0] negates;
    negates = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_array(operation(i), unit, high)) begin
        negates[residue_of(operation(i))] = operand_negate(array_operand(operation(i), high, 0))
                                          ^ operand_negate(array_operand(operation(i), high, 1));
      end
    end
    return negates;
  endfunction

  function automatic logic [7:0] fused_residues(int unit);
    logic [7:0] fused;
    fused = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (kind_of(operation(i)) == DOT && unit_of(operation(i)) == unit) begin
        fused[residue_of(operation(i))] = 1'b1;
      end
    end
    return fused;
  endfunction

  // results leave a fused unit on the low side unless a single product ran
  // on the high array
  function automatic logic [7:0] kept_results(int unit, logic high);
    logic [7:0] kept;
    kept = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (unit_of(operation(i)) == unit &&
          ((kind_of(operation(i)) == DOT && !high) ||
           (kind_of(operation(i)) == MULTIPLY && high_of(operation(i)) == high))) begin
        kept[residue_of(operation(i))] = 1'b1;
      end
    end
    return kept;
  endfunction

  function automatic bit on_adder(logic [49:0] entry, int unit);
    return kind_of(entry) == ADD && unit_of(entry) == unit;
  endfunction

  function automatic logic [7:0] adder_active(int unit);
    logic [7:0] active;
    active = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_adder(operation(i), unit)) begin
        active[residue_of(operation(i))] = 1'b1;
      end
    end
    return active;
  endfunction

  function automatic logic [71:0] adder_source(int unit, int port);
    logic [71:0] selects;
    selects = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_adder(operation(i), unit)) begin
        selects[9 * residue_of(operation(i)) +: 9] =
          source(operand_value(operand_of(operation(i), port)), start_of(operation(i)));
      end
    end
    return selects;
  endfunction

  function automatic logic [7:0] adder_half(int unit);
    logic [7:0] halves;
    halves = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_adder(operation(i), unit)) begin
        halves[residue_of(operation(i))] = operand_half(operand_of(operation(i), 1));
      end
    end
    return halves;
  endfunction

  function automatic logic [7:0] adder_negate(int unit);
    logic [7:0] negates;
    negates = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (on_adder(operation(i), unit)) begin
        negates[residue_of(operation(i))] = operand_negate(operand_of(operation(i), 1));
      end
    end
    return negates;
  endfunction

  function automatic int seed_operation();
    for (int i = 0; i < OPERATIONS; i++) begin
      if (kind_of(operation(i)) == SEED) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Table check
  // ==========================================================================

  // Counts the faults of the table: two operations on one array, adder or
  // the seed in one residue, an operand selected before it is ready or past
  // its last copy, an operation on a unit that does not exist, and a result
  // that misses its test, the write-back or the rotation.
  function automatic int schedule_faults();
    int faults;
    faults = 0;
    for (int i = 0; i < OPERATIONS; i++) begin
      logic [49:0] first;
      first = operation(i);
      if ((kind_of(first) == ADD && unit_of(first) >= ADDERS) ||
          ((kind_of(first) == MULTIPLY || kind_of(first) == DOT) && unit_of(first) >= FUSED_UNITS)) begin
        faults++;
      end
      if (kind_of(first) == ADD && operand_negate(operand_of(first, 0))) begin
        faults++;
      end
      for (int j = i + 1; j < OPERATIONS; j++) begin
        logic [49:0] second;
        second = operation(j);
        if (residue_of(first) == residue_of(second)) begin
          for (int unit = 0; unit < FUSED_UNITS; unit++) begin
            for (int side = 0; side < 2; side++) begin
              if (on_array(first, unit, 1'(side)) && on_array(second, unit, 1'(side))) begin
                faults++;
              end
            end
          end
          for (int unit = 0; unit < ADDERS; unit++) begin
            if (on_adder(first, unit) && on_adder(second, unit)) begin
              faults++;
            end
          end
          if (kind_of(first) == SEED && kind_of(second) == SEED) begin
            faults++;
          end
        end
        if (result_of(first) == result_of(second)) begin
          faults++;
        end
      end
      for (int k = 0; k < operand_count(kind_of(first)); k++) begin
        value_e value;
        value = operand_value(operand_of(first, k));
        if (!is_context(value) && value != V_ONE && !is_track(value) && producer(value) < 0) begin
          faults++;
        end else if (start_of(first) < ready(value) || copy_of(value, start_of(first)) >= COPIES) begin
          faults++;
        end
      end
    end
    if (ready(V_DET) > FLOOR_TEST || ready(V_STEP1) > STEP_TEST || ready(V_STEP2) > STEP_TEST) begin
      faults++;
    end
    if (ready(V_S1NEXT) > WRITEBACK || ready(V_S2NEXT) > WRITEBACK || WRITEBACK > ROTATION) begin
      faults++;
    end
    for (int v = 0; v < VALUES; v++) begin
      if (is_candidate(value_e'(v)) && ready(value_e'(v)) > WRITEBACK) begin
        faults++;
      end
    end
    return faults;
  endfunction

endpackage
