# ============================================================================
# lane_cases.py : step unit, lane and scheduler cases from the model
# ============================================================================
"""Writes the case files of the three lane benches into DIR.

    lane_cases.py operations SEED COUNT DIR
    lane_cases.py lane       SEED PAIRS SETTINGS DIR
    lane_cases.py scheduler  SEED EVENTS PAIRS SETTINGS DIR

Every expected value comes from model/v0f_model.py. SETTINGS is reset,
floor (a determinant floor that ends many pairs as singular), tight (a
threshold that most pairs never reach) or scaled (an unnormalized curvature
scale and a coarse threshold). The operation cases use the residue masks of
step_units_tb.sv, which the two files must keep equal.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import v0f_model as model  # noqa: E402
import tracks  # noqa: E402

# ============================================================================
# Settings and track words
# ============================================================================

def settings_for(name):
    settings = model.reset_settings()
    if name == "floor":
        settings["DETERMINANT_FLOOR"] = 0x0A0000
    elif name == "tight":
        settings["STEP_THRESHOLD"] = 0x000100
    elif name == "scaled":
        settings["STEP_THRESHOLD"] = 0x230000
        settings["CURVATURE_SCALE"] = 0x2A1234
    elif name != "reset":
        raise SystemExit("unknown settings %s" % name)
    return settings


def decay_pair(rng):
    """Track words of both daughters of a V0, taken at their first layer."""
    while True:
        kind = rng.choice(list(tracks.DECAYS))
        radius = rng.uniform(0.005, 0.3)
        phi = rng.uniform(0.0, 2.0 * math.pi)
        vertex = (radius * math.cos(phi), radius * math.sin(phi), rng.uniform(-0.2, 0.2))
        momentum = tracks.momentum_vector(rng.uniform(0.3, 3.0), phi + rng.uniform(-0.3, 0.3),
                                          rng.uniform(-0.8, 0.8))
        helices = tracks.decay_helices(kind, vertex, momentum, rng)
        if helices is None:
            continue
        words = []
        for helix in helices:
            arc = helix.first_layer_arc()
            if arc is None:
                break
            words.append(tracks.track_word(helix.moved(arc)))
        if len(words) == 2:
            return words


def random_pair(rng):
    """Two unrelated track words with fields spread over their ranges."""
    words = []
    for sign in (1, -1):
        phi = rng.uniform(0.0, 2.0 * math.pi)
        magnitude = rng.choice([rng.randrange(1, 64), rng.randrange(64, 4096),
                                rng.randrange(4096, 32768)])
        words.append(model.pack_track(
            x=rng.randrange(-(1 << 19), 1 << 19) >> rng.randrange(0, 14),
            y=rng.randrange(-(1 << 19), 1 << 19) >> rng.randrange(0, 14),
            z=rng.randrange(-(1 << 19), 1 << 19) >> rng.randrange(0, 14),
            cos_phi=max(-32768, min(32767, int(round(math.cos(phi) * 32768)))),
            sin_phi=max(-32768, min(32767, int(round(math.sin(phi) * 32768)))),
            tan_lambda=rng.randrange(-32768, 32768) >> rng.randrange(0, 8),
            q_over_pt=sign * magnitude))
    return words


def some_pair(rng):
    return decay_pair(rng) if rng.random() < 0.65 else random_pair(rng)

# ============================================================================
# Values of a step, in the order of lane_schedule_pkg::value_e
# ============================================================================

VALUES = ("ONE S1 S2 KAPPA1 KAPPA2 A C X X01 Y01 Z01 C01 N01 T1 X02 Y02 Z02 C02 N02 T2 "
          "THETA1 THETA2 Q1 Q2 ST1 ST2 H1 H2 CS1 CS2 SN1 SN2 DX1 DX2 DY1 DY2 DZ1 DZ2 "
          "PX1 PX2 PY1 PY2 PZ1 PZ2 RX RY RZ BDOT B D1DOT D1Z D1 D2DOT D2Z D2 "
          "DET N1 N2 SEED STEP1 STEP2 S1NEXT S2NEXT").split()

OUTCOME_CODE = {model.SINGULAR: 1, model.CONVERGED: 2, model.NOT_CONVERGED: 3}


def step_values(constants, state):
    """Every value of one step, the model's own and the terms it adds."""
    values = {"ONE": model.ONE, "A": constants["A"], "C": constants["C"], "X": constants["X"],
              "S1": state["s1"], "S2": state["s2"]}
    for i, helix, point in (("1", constants["helix1"], state["point1"]),
                            ("2", constants["helix2"], state["point2"])):
        s = state["s" + i]
        values["KAPPA" + i] = helix["kappa"]
        for field in ("x0", "y0", "z0", "c0", "n0"):
            values[field.upper() + i] = helix[field]
        values["T" + i] = helix["t"]
        values["THETA" + i] = point["theta"]
        values["Q" + i] = point["q"]
        values["H" + i] = point["h"]
        values["ST" + i] = model.MUL(s, point["theta"])
        values["CS" + i] = point["cs"]
        values["SN" + i] = point["sn"]
        values["DX" + i] = model.DOT(s, helix["c0"], point["w"], model.NEG(helix["n0"]))
        values["DY" + i] = model.DOT(s, helix["n0"], point["w"], helix["c0"])
        values["DZ" + i] = model.MUL(helix["t"], s)
        values["PX" + i] = point["px"]
        values["PY" + i] = point["py"]
        values["PZ" + i] = point["pz"]
    values["RX"] = state["rx"]
    values["RY"] = state["ry"]
    values["RZ"] = state["rz"]
    values["BDOT"] = model.DOT(values["CS1"], values["CS2"], values["SN1"], values["SN2"])
    values["B"] = state["B"]
    values["D1DOT"] = model.DOT(values["CS1"], state["rx"], values["SN1"], state["ry"])
    values["D1Z"] = model.MUL(values["T1"], state["rz"])
    values["D1"] = state["d1"]
    values["D2DOT"] = model.DOT(values["CS2"], state["rx"], values["SN2"], state["ry"])
    values["D2Z"] = model.MUL(values["T2"], state["rz"])
    values["D2"] = state["d2"]
    values["DET"] = state["det"]
    values["N1"] = state["n1"]
    values["N2"] = state["n2"]
    values["SEED"] = state["y"]
    values["STEP1"] = state["step1"]
    values["STEP2"] = state["step2"]
    values["S1NEXT"] = state["s1_next"]
    values["S2NEXT"] = state["s2_next"]
    # the added terms must rebuild the model's sums
    assert model.ADD(values["X01"], values["DX1"]) == values["PX1"]
    assert model.ADD(values["BDOT"], values["X"]) == values["B"]
    assert model.ADD(values["D2DOT"], values["D2Z"]) == values["D2"]
    return values


def run_pair(words, settings):
    positive = model.unpack_track(words[0])
    negative = model.unpack_track(words[1])
    trace = []
    outcome, steps, state = model.run_pair(positive, negative, settings, trace)
    constants = model.pair_constants(positive, negative, settings)
    return outcome, steps, state, constants, trace, positive, negative


def candidate_word(outcome, steps, state, positive_index, negative_index, positive, negative):
    if outcome != model.CONVERGED:
        return 0
    return model.pack_candidate(model.make_candidate(positive_index, negative_index, steps,
                                                     state, positive, negative))


def write(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")

# ============================================================================
# Operation cases
# ============================================================================

NEGATE_LOW  = 0x0F
NEGATE_HIGH = 0x3C
NEGATE_B    = 0x5A
HALF_A_LOW  = 0x42
HALF_B_HIGH = 0x18
HALF_B      = 0x24


def operand(rng, normal):
    sign = rng.getrandbits(1) << 23
    kind = rng.random()
    if kind < 0.05:
        return 0
    if kind < 0.08:
        return sign | 3 << 21 | 0x1FFFFF
    if kind < 0.11:
        return sign | rng.randrange(4) << 21 | 1
    exponent = rng.randrange(4)
    if not normal:
        return sign | exponent << 21 | rng.randrange(1 << 21)
    low = 1 if exponent == 0 else 1 << 13
    mantissa = rng.randrange(low, 1 << 21)
    if rng.random() < 0.2:
        mantissa = rng.choice([low, (1 << 14) - 1, 1 << 14, (1 << 21) - 1, 1 << 20])
    return model.norm(model.G(sign | exponent << 21 | mantissa))


def operations(seed, count, directory):
    """Operands of cycle t: low a, b, high a, b, adder a, b and a determinant."""
    rng = random.Random(seed)
    inputs, expected = [], []
    for cycle in range(count):
        residue = cycle % 8
        unnormal = rng.random() < 0.3
        values = [operand(rng, not unnormal) for _ in range(7)]
        if rng.random() < 0.15:
            values[2], values[3] = values[1], values[0]
        if rng.random() < 0.15:
            values[5] = values[4] ^ 1 << 23
        # HALF is defined on values in normal form only
        for index, mask in ((0, HALF_A_LOW), (3, HALF_B_HIGH), (5, HALF_B)):
            if mask >> residue & 1:
                values[index] = model.norm(model.G(values[index]))
        a, b, c, d, x, y, det = values
        if HALF_A_LOW >> residue & 1:
            a = model.HALF(a)
        if HALF_B_HIGH >> residue & 1:
            d = model.HALF(d)
        low = model.product(a, b) * (-1 if NEGATE_LOW >> residue & 1 else 1)
        high = model.product(c, d) * (-1 if NEGATE_HIGH >> residue & 1 else 1)
        if residue % 2 == 0:
            result_low, result_high = model.norm(low + high), 0
        else:
            result_low, result_high = model.norm(low), model.norm(high)
        if HALF_B >> residue & 1:
            y = model.HALF(y)
        if NEGATE_B >> residue & 1:
            y = model.NEG(y)
        inputs.append("".join("%06x" % value for value in values))
        expected.append("%06x%06x%06x%06x" % (result_low, result_high, model.ADD(x, y),
                                              model.SEED(det)))
    write(directory, "operation_inputs.hex", inputs)
    write(directory, "operation_expected.hex", expected)
    print("operation cases: %d cycles" % count)

# ============================================================================
# Lane cases
# ============================================================================

def lane(seed, pairs, settings_name, directory):
    """Pair p has positive index p and negative index 0."""
    rng = random.Random(seed)
    settings = settings_for(settings_name)
    constants_lines, track_lines, outcome_lines, value_lines, candidate_lines = [], [], [], [], []
    for index in range(pairs):
        words = some_pair(rng)
        outcome, steps, state, constants, trace, positive, negative = run_pair(words, settings)
        packed = index << 8
        for value in (constants["helix1"]["kappa"], constants["helix2"]["kappa"],
                      constants["A"], constants["C"], constants["X"]):
            packed = packed << 24 | value
        constants_lines.append("%034x" % packed)
        fields = 0
        for helix in (constants["helix1"], constants["helix2"]):
            for name in ("x0", "y0", "z0", "c0", "n0", "t"):
                fields = fields << 24 | helix[name]
        for raw in (positive["tan_lambda"], negative["tan_lambda"],
                    positive["q_over_pt"], negative["q_over_pt"]):
            fields = fields << 16 | raw & 0xFFFF
        track_lines.append("%088x" % fields)
        outcome_lines.append("%x%x" % (steps, OUTCOME_CODE[outcome]))
        for number in range(model.MAX_STEPS):
            values = step_values(constants, trace[number]) if number < len(trace) else {}
            value_lines.extend("%06x" % values.get(name, 0) for name in VALUES)
        candidate_lines.append("%081x" % candidate_word(outcome, steps, state, index, 0,
                                                        positive, negative))
    write(directory, "lane_settings.hex", ["%06x" % settings["STEP_THRESHOLD"],
                                           "%06x" % settings["DETERMINANT_FLOOR"]])
    write(directory, "lane_constants.hex", constants_lines)
    write(directory, "lane_track.hex", track_lines)
    write(directory, "lane_outcome.hex", outcome_lines)
    write(directory, "lane_values.hex", value_lines)
    write(directory, "lane_candidate.hex", candidate_lines)
    print("lane cases: %d pairs, %d steps" % (pairs, sum(int(line[0], 16) for line in outcome_lines)))

# ============================================================================
# Scheduler cases
# ============================================================================

def scheduler(seed, events, pairs, settings_name, directory):
    """FIFO words of every event, its two banks and each pair's expectation.

    An event has a random pair count up to PAIRS, or exactly PAIRS when
    PAIRS is 200 or more, which measures the sustained slot use.
    """
    rng = random.Random(seed)
    settings = settings_for(settings_name)
    words, banks, expected, sizes = [], [], [], []
    for event in range(events):
        bank_set = event & 1
        count = pairs if pairs >= 200 else rng.choice([0, 1, 2, pairs // 2, pairs])
        positive_words, negative_words = [], []
        for _ in range(count):
            pair = some_pair(rng)
            positive_words.append(pair[0])
            negative_words.append(pair[1])
        for _ in range(rng.randrange(0, 4)):
            pair = random_pair(rng)
            positive_words.append(pair[0])
            negative_words.append(pair[1])
        rng.shuffle(positive_words)
        rng.shuffle(negative_words)
        combinations = [(i, j) for i in range(len(positive_words)) for j in range(len(negative_words))]
        rng.shuffle(combinations)
        for i, j in sorted(combinations[:count]):
            outcome, steps, state, _, _, positive, negative = run_pair(
                (positive_words[i], negative_words[j]), settings)
            expected.append("%x%x%081x" % (steps, OUTCOME_CODE[outcome],
                                           candidate_word(outcome, steps, state, i, j,
                                                          positive, negative)))
            words.append("%08x" % model.pair_word(bank_set, i, j))
        summary = {"positive": positive_words, "negative": negative_words,
                   "zero_drops": rng.randrange(64), "overflow_drops": rng.randrange(64)}
        words.append("%08x" % model.token_word(bank_set, summary))
        expected.append("0" * 83)
        for bank in (positive_words, negative_words):
            banks.extend("%032x" % (bank[i] if i < len(bank) else rng.getrandbits(128))
                         for i in range(256))
        sizes.append("%x" % (count + 1))
    write(directory, "scheduler_words.hex", words)
    write(directory, "scheduler_expected.hex", expected)
    write(directory, "scheduler_banks.hex", banks)
    write(directory, "scheduler_sizes.hex", sizes)
    write(directory, "scheduler_settings.hex", ["%06x" % settings["CURVATURE_SCALE"],
                                                "%06x" % settings["STEP_THRESHOLD"],
                                                "%06x" % settings["DETERMINANT_FLOOR"]])
    print("scheduler cases: %d events, %d FIFO words" % (events, len(words)))


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "operations":
        operations(int(arguments[1]), int(arguments[2]), arguments[3])
    elif len(arguments) == 5 and arguments[0] == "lane":
        lane(int(arguments[1]), int(arguments[2]), arguments[3], arguments[4])
    elif len(arguments) == 6 and arguments[0] == "scheduler":
        scheduler(int(arguments[1]), int(arguments[2]), int(arguments[3]), arguments[4], arguments[5])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
