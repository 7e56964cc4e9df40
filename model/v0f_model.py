# ============================================================================
# v0f_model.py : bit-exact reference model of the V0 decay finder
# ============================================================================
"""Bit-exact model of Kalispella-V0F, written from the block specification.

Every value is a Python integer. Step floats are 24-bit words, track words
128-bit integers and records 64-bit integers. ``run_block`` takes a list of
events, each a list of ``(track_word, last)`` transfers, and one settings
dictionary per event (``reset_settings()`` gives the reset values), and
returns the records of every event and the counters after the last one.
"""

# ============================================================================
# Step float
# ============================================================================

MAGNITUDE_MASK = (1 << 21) - 1
GRID_LIMIT     = 1 << 45
PRODUCT_LIMIT  = GRID_LIMIT - 1
SIGN_BIT       = 1 << 23

ONE = 0x210000
TWO = 0x220000


def trunc_shift(value, bits):
    if value < 0:
        return -((-value) >> bits)
    return value >> bits


def clamp(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def G(word):
    magnitude = word & MAGNITUDE_MASK
    exponent = (word >> 21) & 3
    value = magnitude << (8 * exponent)
    return -value if word & SIGN_BIT else value


def norm(value):
    magnitude = abs(value)
    if magnitude >= GRID_LIMIT:
        exponent = 3
        mantissa = MAGNITUDE_MASK
    else:
        exponent = 0
        while (magnitude >> (8 * exponent)) > MAGNITUDE_MASK:
            exponent += 1
        mantissa = magnitude >> (8 * exponent)
    if mantissa == 0:
        return 0
    sign = SIGN_BIT if value < 0 else 0
    return sign | (exponent << 21) | mantissa


def product(a, b):
    value = trunc_shift(G(a) * G(b), 24)
    return max(-PRODUCT_LIMIT, min(PRODUCT_LIMIT, value))


def MUL(a, b):
    return norm(product(a, b))


def DOT(a, b, c, d):
    return norm(product(a, b) + product(c, d))


def NEG(a):
    if G(a) == 0:
        return a
    return a ^ SIGN_BIT


def ADD(a, b):
    return norm(G(a) + G(b))


def SUB(a, b):
    return ADD(a, NEG(b))


def HALF(a):
    return norm(trunc_shift(G(a), 1))


SEED_TABLE = [(1 << 24) // (128 + index) for index in range(129)]


def SEED(det):
    value = G(det)
    if value <= 0:
        return 0
    leading = value.bit_length() - 1
    if leading >= 20:
        fraction = (value >> (leading - 20)) & 0xFFFFF
    else:
        fraction = (value << (20 - leading)) & 0xFFFFF
    index = fraction >> 13
    remainder = fraction & 8191
    upper = SEED_TABLE[index]
    lower = SEED_TABLE[index + 1]
    interpolated = (upper * 8192 - (upper - lower) * remainder) >> 13
    if leading <= 31:
        return norm(interpolated << (31 - leading))
    return norm(interpolated >> (leading - 31))


def to_real(word):
    return G(word) / float(1 << 24)


# input conversions, exact for every field value
def float_position(value):
    return norm(value << 16)


def float_direction(value):
    return norm(value << 9)


def float_tan_lambda(value):
    return norm(value << 12)


def float_q_over_pt(value):
    return norm(value << 12)


# ============================================================================
# Registers and settings
# ============================================================================

# name              offset  kind     reset
REGISTERS = [
    ("FIELD_SCALE",       0x010, "u16",   13021),
    ("CURVATURE_SCALE",   0x014, "float", 0x000508),
    ("PAIR_CUT",          0x018, "u16",   64),
    ("STEP_THRESHOLD",    0x01C, "float", 0x040000),
    ("DETERMINANT_FLOOR", 0x020, "float", 0x004000),
    ("DCA_CUT",           0x024, "u16",   250),
    ("RADIUS_MIN",        0x028, "u16",   16),
    ("RADIUS_MAX",        0x02C, "u16",   31250),
    ("POINTING_COS2",     0x030, "u16",   64233),
    ("VERTEX_X",          0x034, "s16",   0),
    ("VERTEX_Y",          0x038, "s16",   0),
    ("VERTEX_Z",          0x03C, "s16",   0),
    ("K0S_LOW",           0x040, "u16",   3737),
    ("K0S_HIGH",          0x044, "u16",   4389),
    ("LAMBDA_LOW",        0x048, "u16",   20030),
    ("LAMBDA_HIGH",       0x04C, "u16",   20761),
]

REGISTER_OFFSET = {name: offset for name, offset, _, _ in REGISTERS}
REGISTER_NAME   = {offset: name for name, offset, _, _ in REGISTERS}
REGISTER_KIND   = {name: kind for name, _, kind, _ in REGISTERS}

COUNTER_NAMES = ["EVENTS", "TRACKS", "DROPPED", "PAIRS", "STEPS",
                 "CANDIDATES", "REJECTED"]


def reset_settings():
    return {name: reset for name, _, _, reset in REGISTERS}


def register_write(settings, offset, value):
    """Return a copy of settings after an APB write of value to offset."""
    name = REGISTER_NAME[offset & 0xFFC]
    kind = REGISTER_KIND[name]
    updated = dict(settings)
    updated[name] = value & (0xFFFFFF if kind == "float" else 0xFFFF)
    return updated


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ============================================================================
# Track word
# ============================================================================

TRACK_FIELDS = [
    ("x",          0,   20),
    ("y",          20,  20),
    ("z",          40,  20),
    ("cos_phi",    60,  16),
    ("sin_phi",    76,  16),
    ("tan_lambda", 92,  16),
    ("q_over_pt",  108, 16),
]


def unpack_track(word):
    fields = {}
    for name, low, width in TRACK_FIELDS:
        raw = (word >> low) & ((1 << width) - 1)
        if raw >> (width - 1):
            raw -= 1 << width
        fields[name] = raw
    return fields


def pack_track(x, y, z, cos_phi, sin_phi, tan_lambda, q_over_pt, reserved=0):
    values = dict(x=x, y=y, z=z, cos_phi=cos_phi, sin_phi=sin_phi,
                  tan_lambda=tan_lambda, q_over_pt=q_over_pt)
    word = (reserved & 0xF) << 124
    for name, low, width in TRACK_FIELDS:
        value = values[name]
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError("%s = %d does not fit s%d" % (name, value, width))
        word |= (value & ((1 << width) - 1)) << low
    return word


# ============================================================================
# Track loader
# ============================================================================

RADIUS_SATURATED = (1 << 20) - 1
BANK_DEPTH       = 256


def circle(fields, field_scale):
    magnitude = abs(fields["q_over_pt"])
    inverse = (1 << 28) // magnitude
    radius_full = (inverse * field_scale) >> 11
    radius = min(radius_full, RADIUS_SATURATED)
    dx = trunc_shift(radius * fields["sin_phi"], 15)
    dy = trunc_shift(radius * fields["cos_phi"], 15)
    x16 = fields["x"] >> 3
    y16 = fields["y"] >> 3
    if fields["q_over_pt"] > 0:
        center_x = x16 - dx
        center_y = y16 + dy
    else:
        center_x = x16 + dx
        center_y = y16 - dy
    return {"center_x": center_x, "center_y": center_y, "radius": radius,
            "saturated": radius_full >= RADIUS_SATURATED}


def pack_circle(entry):
    return ((entry["center_x"] & 0x3FFFFF)
            | (entry["center_y"] & 0x3FFFFF) << 22
            | (entry["radius"] & 0xFFFFF) << 44)


def load_event(transfers, settings):
    """Sort one event's track words into charge banks, as the loader does."""
    event = {"positive": [], "negative": [], "zero_drops": 0,
             "overflow_drops": 0}
    for word, _ in transfers:
        fields = unpack_track(word)
        if fields["q_over_pt"] == 0:
            event["zero_drops"] += 1
            continue
        bank = event["positive"] if fields["q_over_pt"] > 0 else event["negative"]
        if len(bank) == BANK_DEPTH:
            event["overflow_drops"] += 1
            continue
        entry = circle(fields, settings["FIELD_SCALE"])
        bank.append({"word": word, "fields": fields, "circle": entry,
                     "circle_word": pack_circle(entry)})
    return event


# ============================================================================
# Pair generator
# ============================================================================

def pair_survives(positive, negative, cut):
    if positive["saturated"] or negative["saturated"]:
        return True
    dxc = positive["center_x"] - negative["center_x"]
    dyc = positive["center_y"] - negative["center_y"]
    d2 = dxc * dxc + dyc * dyc
    total = positive["radius"] + negative["radius"] + cut
    difference = abs(positive["radius"] - negative["radius"]) - cut
    return d2 <= total * total and (difference <= 0 or d2 >= difference * difference)


def pair_word(bank_set, positive_index, negative_index):
    return (bank_set & 1) << 30 | positive_index << 8 | negative_index


def token_word(bank_set, event):
    return (1 << 31 | (bank_set & 1) << 30
            | len(event["positive"]) << 21
            | len(event["negative"]) << 12
            | min(event["zero_drops"], 63) << 6
            | min(event["overflow_drops"], 63))


def generate_pairs(event, settings):
    """Survivors of the combination walk, in walk order, as (i, j)."""
    cut = settings["PAIR_CUT"]
    pairs = []
    for i, positive in enumerate(event["positive"]):
        for j, negative in enumerate(event["negative"]):
            if pair_survives(positive["circle"], negative["circle"], cut):
                pairs.append((i, j))
    return pairs


# ============================================================================
# Pair constants and the step
# ============================================================================

MAX_STEPS = 6


def helix_inputs(fields, curvature_scale):
    return {
        "x0":    float_position(fields["x"]),
        "y0":    float_position(fields["y"]),
        "z0":    float_position(fields["z"]),
        "c0":    float_direction(fields["cos_phi"]),
        "n0":    float_direction(fields["sin_phi"]),
        "t":     float_tan_lambda(fields["tan_lambda"]),
        "kappa": MUL(float_q_over_pt(fields["q_over_pt"]), curvature_scale),
    }


def pair_constants(positive_fields, negative_fields, settings):
    helix1 = helix_inputs(positive_fields, settings["CURVATURE_SCALE"])
    helix2 = helix_inputs(negative_fields, settings["CURVATURE_SCALE"])
    t1 = helix1["t"]
    t2 = helix2["t"]
    return {
        "helix1": helix1,
        "helix2": helix2,
        "A": ADD(ONE, MUL(t1, t1)),
        "C": ADD(ONE, MUL(t2, t2)),
        "X": MUL(t1, t2),
    }


def evaluate_helix(helix, s):
    theta = MUL(helix["kappa"], s)
    q = MUL(theta, theta)
    h = SUB(ONE, HALF(q))
    w = HALF(MUL(s, theta))
    c0 = helix["c0"]
    n0 = helix["n0"]
    return {
        "theta": theta,
        "q":     q,
        "h":     h,
        "w":     w,
        "cs":    DOT(c0, h, n0, NEG(theta)),
        "sn":    DOT(n0, h, c0, theta),
        "px":    ADD(helix["x0"], DOT(s, c0, w, NEG(n0))),
        "py":    ADD(helix["y0"], DOT(s, n0, w, c0)),
        "pz":    ADD(helix["z0"], MUL(helix["t"], s)),
    }


def step(constants, s1, s2):
    """One Gauss-Newton step from arc lengths s1, s2, every value kept."""
    point1 = evaluate_helix(constants["helix1"], s1)
    point2 = evaluate_helix(constants["helix2"], s2)
    A = constants["A"]
    C = constants["C"]
    t1 = constants["helix1"]["t"]
    t2 = constants["helix2"]["t"]

    rx = SUB(point1["px"], point2["px"])
    ry = SUB(point1["py"], point2["py"])
    rz = SUB(point1["pz"], point2["pz"])
    B = ADD(DOT(point1["cs"], point2["cs"], point1["sn"], point2["sn"]),
            constants["X"])
    d1 = ADD(DOT(point1["cs"], rx, point1["sn"], ry), MUL(t1, rz))
    d2 = ADD(DOT(point2["cs"], rx, point2["sn"], ry), MUL(t2, rz))

    det = DOT(A, C, B, NEG(B))
    n1 = DOT(C, NEG(d1), B, d2)
    n2 = DOT(B, NEG(d1), A, d2)

    y = SEED(det)
    step1 = MUL(n1, y)
    step2 = MUL(n2, y)

    return {
        "s1": s1, "s2": s2, "point1": point1, "point2": point2,
        "rx": rx, "ry": ry, "rz": rz, "B": B, "d1": d1, "d2": d2,
        "det": det, "n1": n1, "n2": n2, "y": y,
        "step1": step1, "step2": step2,
        "s1_next": ADD(s1, step1), "s2_next": ADD(s2, step2),
    }


SINGULAR      = "singular"
CONVERGED     = "converged"
NOT_CONVERGED = "not_converged"


def run_pair(positive_fields, negative_fields, settings, trace=None):
    """Steps of one pair until its end, as (outcome, steps, final step)."""
    constants = pair_constants(positive_fields, negative_fields, settings)
    floor = G(settings["DETERMINANT_FLOOR"])
    threshold = abs(G(settings["STEP_THRESHOLD"]))
    s1 = 0
    s2 = 0
    for k in range(1, MAX_STEPS + 1):
        state = step(constants, s1, s2)
        if trace is not None:
            trace.append(state)
        if G(state["det"]) < floor:
            return SINGULAR, k, state
        if abs(G(state["step1"])) < threshold and abs(G(state["step2"])) < threshold:
            return CONVERGED, k, state
        s1 = state["s1_next"]
        s2 = state["s2_next"]
    return NOT_CONVERGED, MAX_STEPS, state


# ============================================================================
# Candidate handed to the selection unit
# ============================================================================

# field order of v0f_pkg::candidate_t, most significant first
CANDIDATE_FIELDS = [
    ("positive_index", 8),
    ("negative_index", 8),
    ("steps",          3),
    ("position_x_pos", 24),
    ("position_y_pos", 24),
    ("position_z_pos", 24),
    ("cos_phi_pos",    24),
    ("sin_phi_pos",    24),
    ("position_x_neg", 24),
    ("position_y_neg", 24),
    ("position_z_neg", 24),
    ("cos_phi_neg",    24),
    ("sin_phi_neg",    24),
    ("tan_lambda_pos", 16),
    ("tan_lambda_neg", 16),
    ("q_over_pt_pos",  16),
    ("q_over_pt_neg",  16),
]


def make_candidate(positive_index, negative_index, steps, state,
                   positive_fields, negative_fields):
    point1 = state["point1"]
    point2 = state["point2"]
    return {
        "positive_index": positive_index,
        "negative_index": negative_index,
        "steps":          steps,
        "position_x_pos": point1["px"],
        "position_y_pos": point1["py"],
        "position_z_pos": point1["pz"],
        "cos_phi_pos":    point1["cs"],
        "sin_phi_pos":    point1["sn"],
        "position_x_neg": point2["px"],
        "position_y_neg": point2["py"],
        "position_z_neg": point2["pz"],
        "cos_phi_neg":    point2["cs"],
        "sin_phi_neg":    point2["sn"],
        "tan_lambda_pos": positive_fields["tan_lambda"] & 0xFFFF,
        "tan_lambda_neg": negative_fields["tan_lambda"] & 0xFFFF,
        "q_over_pt_pos":  positive_fields["q_over_pt"] & 0xFFFF,
        "q_over_pt_neg":  negative_fields["q_over_pt"] & 0xFFFF,
    }


def pack_candidate(candidate):
    word = 0
    for name, width in CANDIDATE_FIELDS:
        word = (word << width) | (candidate[name] & ((1 << width) - 1))
    return word


# ============================================================================
# Selection unit
# ============================================================================

PION_MASS2   = 319
PROTON_MASS2 = 14423

# hypothesis  positive mass   negative mass   window registers         record bit
HYPOTHESES = [
    ("K0S",         PION_MASS2,   PION_MASS2,   "K0S_LOW",    "K0S_HIGH",    60),
    ("Lambda",      PROTON_MASS2, PION_MASS2,   "LAMBDA_LOW", "LAMBDA_HIGH", 61),
    ("anti-Lambda", PION_MASS2,   PROTON_MASS2, "LAMBDA_LOW", "LAMBDA_HIGH", 62),
]


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & (1 << 23) else value


def signed_field(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def select(candidate, settings):
    """Windows of one converged pair: a dict of tests, the mask and the record."""
    X = [clamp(trunc_shift(G(candidate["position_x_" + side]), 16), 22) for side in ("pos", "neg")]
    Y = [clamp(trunc_shift(G(candidate["position_y_" + side]), 16), 22) for side in ("pos", "neg")]
    Z = [clamp(trunc_shift(G(candidate["position_z_" + side]), 16), 22) for side in ("pos", "neg")]
    Cd = [clamp(trunc_shift(G(candidate["cos_phi_" + side]), 12), 14) for side in ("pos", "neg")]
    Sd = [clamp(trunc_shift(G(candidate["sin_phi_" + side]), 12), 14) for side in ("pos", "neg")]
    T = [signed_field(candidate["tan_lambda_" + side], 16) for side in ("pos", "neg")]
    w = [abs(signed_field(candidate["q_over_pt_" + side], 16)) for side in ("pos", "neg")]

    # distance of closest approach
    D2 = (X[0] - X[1]) ** 2 + (Y[0] - Y[1]) ** 2 + (Z[0] - Z[1]) ** 2
    dca_ok = D2 <= settings["DCA_CUT"] ** 2

    # decay radius
    Qx = trunc_shift(X[0] + X[1], 1) - signed16(settings["VERTEX_X"])
    Qy = trunc_shift(Y[0] + Y[1], 1) - signed16(settings["VERTEX_Y"])
    Qz = trunc_shift(Z[0] + Z[1], 1) - signed16(settings["VERTEX_Z"])
    R2 = Qx * Qx + Qy * Qy
    radius_ok = ((16 * settings["RADIUS_MIN"]) ** 2 <= R2
                 <= (16 * settings["RADIUS_MAX"]) ** 2)

    # scaled momenta
    W = w[0] * w[1]
    M = []
    for i in range(2):
        other = w[1 - i]
        M.append((trunc_shift(Cd[i] * other, 12),
                  trunc_shift(Sd[i] * other, 12),
                  trunc_shift(T[i] * other, 12)))

    # pointing
    P = [M[0][k] + M[1][k] for k in range(3)]
    Qp = [trunc_shift(Qx, 4), trunc_shift(Qy, 4), trunc_shift(Qz, 4)]
    dot = sum(P[k] * Qp[k] for k in range(3))
    pp = sum(P[k] * P[k] for k in range(3)) >> 10
    qq = sum(Qp[k] * Qp[k] for k in range(3)) >> 10
    dd = dot >> 10
    point_ok = dot > 0 and dd * dd * (1 << 16) >= settings["POINTING_COS2"] * pp * qq

    # invariant mass
    N = [sum(M[i][k] * M[i][k] for k in range(3)) for i in range(2)]
    Dp = sum(M[0][k] * M[1][k] for k in range(3))
    Wt = (W * W) >> 24
    mass = {}
    mask = 0
    shift = max(0, (max(N) + ((Wt * PROTON_MASS2) >> 14)).bit_length() - 26)
    for name, mass_positive, mass_negative, low_name, high_name, bit in HYPOTHESES:
        e1 = (N[0] + ((Wt * mass_positive) >> 14)) >> shift
        e2 = (N[1] + ((Wt * mass_negative) >> 14)) >> shift
        bounds = []
        for limit in (settings[low_name], settings[high_name]):
            K = trunc_shift(Wt * (limit - mass_positive - mass_negative), 15)
            bounds.append(min(max(trunc_shift(Dp + K, shift), -(1 << 26)), 1 << 26))
        q_low, q_high = bounds
        high_ok = q_high >= 0 and e1 * e2 <= q_high * q_high
        low_ok = q_low <= 0 or e1 * e2 >= q_low * q_low
        mass[name] = {"low_ok": low_ok, "high_ok": high_ok}
        if low_ok and high_ok:
            mask |= 1 << bit

    accepted = dca_ok and radius_ok and point_ok and mask != 0
    record = (mask
              | candidate["positive_index"] << 52
              | candidate["negative_index"] << 44
              | candidate["steps"] << 41
              | (clamp(trunc_shift(Qx, 6), 14) & 0x3FFF) << 27
              | (clamp(trunc_shift(Qy, 6), 14) & 0x3FFF) << 13
              | min(D2 >> 4, 8191))
    return {
        "accepted": accepted, "record": record, "mask": mask,
        "dca_ok": dca_ok, "radius_ok": radius_ok, "point_ok": point_ok,
        "mass": mass, "D2": D2, "R2": R2, "Q": (Qx, Qy, Qz),
    }


# ============================================================================
# Records
# ============================================================================

TRAILER_BIT = 1 << 63


def trailer(event_number, candidates, event):
    return (TRAILER_BIT
            | (event_number & 0xFFFF) << 47
            | min(candidates, 65535) << 31
            | len(event["positive"]) << 22
            | len(event["negative"]) << 13
            | min(event["zero_drops"], 63) << 7
            | min(event["overflow_drops"], 63) << 1)


def decode_record(record):
    if record & TRAILER_BIT:
        return {
            "kind":           "trailer",
            "event":          (record >> 47) & 0xFFFF,
            "candidates":     (record >> 31) & 0xFFFF,
            "positive":       (record >> 22) & 0x1FF,
            "negative":       (record >> 13) & 0x1FF,
            "zero_drops":     (record >> 7) & 0x3F,
            "overflow_drops": (record >> 1) & 0x3F,
        }
    return {
        "kind":           "candidate",
        "anti_lambda":    (record >> 62) & 1,
        "lambda":         (record >> 61) & 1,
        "k0s":            (record >> 60) & 1,
        "positive_index": (record >> 52) & 0xFF,
        "negative_index": (record >> 44) & 0xFF,
        "steps":          (record >> 41) & 7,
        "vertex_x":       signed_field(record >> 27, 14),
        "vertex_y":       signed_field(record >> 13, 14),
        "dca2":           record & 0x1FFF,
    }


# ============================================================================
# Whole block
# ============================================================================

def run_event(transfers, settings, event_number):
    """One event through loader, generator, lanes and selection."""
    event = load_event(transfers, settings)
    bank_set = event_number & 1
    pairs = generate_pairs(event, settings)
    result = {
        "event": event, "pairs": [], "records": [], "steps": 0,
        "outcomes": {SINGULAR: 0, CONVERGED: 0, NOT_CONVERGED: 0},
        "rejected": 0, "selection_rejected": 0,
        "pair_words": [pair_word(bank_set, i, j) for i, j in pairs]
                      + [token_word(bank_set, event)],
    }
    for i, j in pairs:
        positive = event["positive"][i]["fields"]
        negative = event["negative"][j]["fields"]
        outcome, steps, state = run_pair(positive, negative, settings)
        result["steps"] += steps
        result["outcomes"][outcome] += 1
        entry = {"positive": i, "negative": j, "outcome": outcome, "steps": steps}
        if outcome == CONVERGED:
            candidate = make_candidate(i, j, steps, state, positive, negative)
            selection = select(candidate, settings)
            entry["candidate"] = candidate
            entry["selection"] = selection
            if selection["accepted"]:
                result["records"].append(selection["record"])
            else:
                result["selection_rejected"] += 1
                result["rejected"] += 1
        else:
            result["rejected"] += 1
        result["pairs"].append(entry)
    result["records"].sort()
    result["trailer"] = trailer(event_number, len(result["records"]), event)
    return result


def split_events(transfers):
    events = []
    current = []
    for word, last in transfers:
        current.append((word, last))
        if last:
            events.append(current)
            current = []
    if current:
        raise ValueError("the last event has no transfer with last set")
    return events


def run_block(events, settings_per_event):
    """Records of every event (candidates sorted, then the trailer) and counters."""
    transfers = [transfer for event in events for transfer in event]
    events = split_events(transfers)
    if len(settings_per_event) != len(events):
        raise ValueError("one settings set is needed for each of %d events" % len(events))
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    results = []
    for number, (event, settings) in enumerate(zip(events, settings_per_event)):
        result = run_event(event, settings, number & 0xFFFF)
        loaded = result["event"]
        counters["EVENTS"] += 1
        counters["TRACKS"] += len(loaded["positive"]) + len(loaded["negative"])
        counters["DROPPED"] += loaded["zero_drops"] + loaded["overflow_drops"]
        counters["PAIRS"] += len(result["pairs"])
        counters["STEPS"] += result["steps"]
        counters["CANDIDATES"] += len(result["records"])
        counters["REJECTED"] += result["rejected"]
        results.append(result)
    for name in counters:
        counters[name] &= 0xFFFFFFFF
    records = [result["records"] + [result["trailer"]] for result in results]
    return records, counters, results
