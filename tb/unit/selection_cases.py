# ============================================================================
# selection_cases.py : selection unit cases from the reference model
# ============================================================================
"""Writes the case file of the selection unit bench.

Each line is one directive, in the order the bench applies it:

    settings <hex>                      working set (settings_t), applied idle
    candidate <gap> <hex> <accept> <record>
    probe <value> ...                   intermediates of the candidate above
    trailer <gap> <hex> <record>        event_end_summary and its trailer
    reset <gap>                         core reset while traffic is in flight
    scan <gap> <length>                 test_enable high for <length> cycles
    end <count>                         number of directives above

<gap> is the number of idle cycles before the pulse, the reset or the scan,
counted from the cycle after the pulse above. A reset or scan gap of -1
starts it in the cycle of that pulse. A pulse after a reset with gap 0 comes
in the first cycle after the reset ends. Every scan is followed by a reset.
Expected records come from model/v0f_model.py.

--lanes sets the spacing rules of the build: candidates at least 8 / LANES
cycles apart, and every pulse at least 4 cycles after the one before.

With --probes each candidate is followed by the named intermediates of the
selection arithmetic in PROBE_NAMES order, which the bench compares with the
pipeline registers that hold them, and the file has no resets. The other
modes replace the random traffic:

    --long      one event of more records than the trailer count holds, then
                enough empty events to wrap the event number
    --interval  in each of 8 phase steps, one long event of candidates exactly
                at the interval, then short events whose trailer comes exactly
                4 cycles after the last candidate and exactly 4 before the next
    --resets    a reset in every cycle 0 to RESET_OFFSETS - 1 after a pulse
    --scan      a scan in every cycle 0 to RESET_OFFSETS - 1 after a pulse,
                then a reset and exact traffic
    --saturated events of one candidate whose z clamps at 2^21 - 1 on one
                side for one or both tracks, DCA_CUT open or on its edge
    --carries   events of one candidate with a mass window limit on the edge
                where one LSB of an energy, carried in from its dropped
                bits, decides the test

usage: selection_cases.py SEED DIRECTIVES FILE [--lanes N] [--probes]
                          [--long | --interval | --resets | --scan |
                           --saturated | --carries]
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import v0f_model as model  # noqa: E402

# ============================================================================
# Packing
# ============================================================================

# field order of v0f_pkg::settings_t, most significant first
SETTINGS_FIELDS = [
    ("FIELD_SCALE", 16), ("CURVATURE_SCALE", 24), ("PAIR_CUT", 16),
    ("STEP_THRESHOLD", 24), ("DETERMINANT_FLOOR", 24), ("DCA_CUT", 16),
    ("RADIUS_MIN", 16), ("RADIUS_MAX", 16), ("POINTING_COS2", 16),
    ("VERTEX_X", 16), ("VERTEX_Y", 16), ("VERTEX_Z", 16),
    ("K0S_LOW", 16), ("K0S_HIGH", 16), ("LAMBDA_LOW", 16), ("LAMBDA_HIGH", 16),
]

WINDOW_KEYS = ["DCA_CUT", "RADIUS_MIN", "RADIUS_MAX", "POINTING_COS2", "VERTEX_X",
               "VERTEX_Y", "VERTEX_Z", "K0S_LOW", "K0S_HIGH", "LAMBDA_LOW", "LAMBDA_HIGH"]


def pack_settings(settings):
    word = 0
    for name, width in SETTINGS_FIELDS:
        word = (word << width) | (settings[name] & ((1 << width) - 1))
    return word


def pack_summary(summary):
    return (summary["bank_set"] << 30 | summary["positive"] << 21 | summary["negative"] << 12
            | summary["zero_drops"] << 6 | summary["overflow_drops"])


def trailer_record(event_number, candidates, summary):
    event = {"positive": [0] * summary["positive"], "negative": [0] * summary["negative"],
             "zero_drops": summary["zero_drops"], "overflow_drops": summary["overflow_drops"]}
    return model.trailer(event_number, candidates, event)


# ============================================================================
# Stimulus
# ============================================================================

SPECIAL_FLOATS = [0x000000, 0x800000, 0x1FFFFF, 0x9FFFFF, 0x7FFFFF, 0xFFFFFF,
                  0x600001, 0xE00001, 0x602000, 0xE02000, 0x400000, 0x200001]
SPECIAL_HALVES = [0x0000, 0x0001, 0xFFFF, 0x7FFF, 0x8000, 0x8001]


def random_float(rng, bits):
    if rng.random() < 0.1:
        return rng.getrandbits(24)
    if rng.random() < 0.1:
        return rng.choice(SPECIAL_FLOATS)
    return model.norm(rng.choice([1, -1]) * rng.getrandbits(rng.randint(0, bits)))


def random_candidate(rng):
    position_bits = rng.choice([20, 28, 34, 38, 42, 45, 46])
    direction_bits = rng.choice([20, 24, 25, 30])
    candidate = {"positive_index": rng.getrandbits(8), "negative_index": rng.getrandbits(8),
                 "steps": rng.randint(1, 6)}
    for side in ("pos", "neg"):
        for axis in ("x", "y", "z"):
            candidate["position_%s_%s" % (axis, side)] = random_float(rng, position_bits)
        candidate["cos_phi_" + side] = random_float(rng, direction_bits)
        candidate["sin_phi_" + side] = random_float(rng, direction_bits)
        candidate["tan_lambda_" + side] = rng.choice(SPECIAL_HALVES + [rng.getrandbits(16)] * 6)
        candidate["q_over_pt_" + side] = rng.choice(SPECIAL_HALVES + [rng.getrandbits(16)] * 6)
    return candidate


def zero_candidate(rng):
    candidate = random_candidate(rng)
    for name, _ in model.CANDIDATE_FIELDS[3:13]:
        candidate[name] = rng.choice([0x000000, 0x800000])
    return candidate


def decay_candidate(rng):
    """Two helices leaving a displaced vertex, which often pass every window."""
    radius = rng.uniform(20, 60000)
    azimuth = rng.uniform(-math.pi, math.pi)
    vertex = (radius * math.cos(azimuth), radius * math.sin(azimuth), rng.uniform(-40000, 40000))
    candidate = {"positive_index": rng.getrandbits(8), "negative_index": rng.getrandbits(8),
                 "steps": rng.randint(1, 6)}
    for side in ("pos", "neg"):
        offset = [rng.gauss(0, 40) for _ in range(3)]
        for axis, centre, delta in zip("xyz", vertex, offset):
            candidate["position_%s_%s" % (axis, side)] = model.norm(int((centre + delta) * 65536))
        phi = azimuth + rng.gauss(0, 0.3)
        candidate["cos_phi_" + side] = model.norm(int(math.cos(phi) * (1 << 24)))
        candidate["sin_phi_" + side] = model.norm(int(math.sin(phi) * (1 << 24)))
        candidate["tan_lambda_" + side] = int(rng.gauss(0, 2500)) & 0xFFFF
        magnitude = rng.randint(150, 12000)
        candidate["q_over_pt_" + side] = (magnitude if side == "pos" else -magnitude) & 0xFFFF
    return candidate


def far_candidate(rng):
    """A decay far enough out that the record vertex fields clamp."""
    candidate = decay_candidate(rng)
    radius = rng.uniform(500000, 2090000)
    azimuth = rng.uniform(-math.pi, math.pi)
    for side in ("pos", "neg"):
        candidate["position_x_" + side] = model.norm(int((radius * math.cos(azimuth) + rng.gauss(0, 20)) * 65536))
        candidate["position_y_" + side] = model.norm(int((radius * math.sin(azimuth) + rng.gauss(0, 20)) * 65536))
        phi = azimuth + rng.gauss(0, 0.2)
        candidate["cos_phi_" + side] = model.norm(int(math.cos(phi) * (1 << 24)))
        candidate["sin_phi_" + side] = model.norm(int(math.sin(phi) * (1 << 24)))
    return candidate


def tie_candidate(rng):
    """Energies of one hypothesis made equal, so e1 e2 is a square and a
    window limit can meet it exactly."""
    candidate = decay_candidate(rng)
    kind = rng.choice(["same", "lambda", "anti"])
    if kind == "same":
        for name in ("position_x", "position_y", "position_z", "cos_phi", "sin_phi", "tan_lambda"):
            candidate[name + "_neg"] = candidate[name + "_pos"]
        candidate["q_over_pt_neg"] = (-model.signed16(candidate["q_over_pt_pos"])) & 0xFFFF
        return candidate
    target = "e1p_e2pi" if kind == "lambda" else "e1pi_e2p"
    best = None
    for magnitude in range(150, 12000, 7):
        candidate["q_over_pt_neg"] = (-magnitude) & 0xFFFF
        values = intermediates(candidate, model.reset_settings())
        first, second = values[target]
        if best is None or abs(first - second) < best[0]:
            best = (abs(first - second), magnitude)
    candidate["q_over_pt_neg"] = (-best[1]) & 0xFFFF
    return candidate


def new_candidate(rng):
    kind = rng.random()
    if kind < 0.45:
        return decay_candidate(rng)
    if kind < 0.5:
        return far_candidate(rng)
    if kind < 0.53:
        return tie_candidate(rng)
    if kind < 0.95:
        return random_candidate(rng)
    return zero_candidate(rng)


def random_settings(rng):
    settings = model.reset_settings()
    mode = rng.choice(["reset", "random", "wide", "wide"])
    if mode == "reset":
        return settings
    for key in WINDOW_KEYS:
        choice = rng.random()
        if choice < 0.15:
            settings[key] = rng.choice([0, 1, 0x7FFF, 0x8000, 0xFFFF])
        elif choice < 0.5:
            settings[key] = rng.getrandbits(16)
        else:
            settings[key] = max(0, min(0xFFFF, settings[key] + rng.randint(-2000, 2000)))
    if mode == "wide":
        settings.update(DCA_CUT=0xFFFF, RADIUS_MIN=0, RADIUS_MAX=0xFFFF,
                        POINTING_COS2=rng.choice([0, rng.getrandbits(16)]),
                        K0S_LOW=0, K0S_HIGH=0xFFFF, LAMBDA_LOW=rng.choice([0, rng.getrandbits(16)]),
                        LAMBDA_HIGH=0xFFFF)
    return settings


# ============================================================================
# Intermediates
# ============================================================================

PROBE_NAMES = ["Mx1", "My1", "Mz1", "Mx2", "My2", "Mz2", "W", "Qx", "Qy", "Qz",
               "Qpx", "Qpy", "Qpz", "N1", "N2", "Dp", "pp", "Wt", "qq", "dot_positive",
               "dd", "q_lambda_high", "q_lambda_low", "q_k0s_high", "q_k0s_low",
               "sum_pos_proton", "sum_neg_proton", "sum_pos_pion", "sum_neg_pion", "shift",
               "dca_ok", "radius_ok", "point_ok",
               "lambda_high_ok", "lambda_low_ok", "anti_high_ok", "anti_low_ok", "k0s_high_ok", "k0s_ok"]


def intermediates(candidate, settings):
    """The named quantities of the selection arithmetic for one candidate."""
    trunc, sign16 = model.trunc_shift, model.signed16
    sides = ("pos", "neg")
    X = [model.clamp(trunc(model.G(candidate["position_x_" + s]), 16), 22) for s in sides]
    Y = [model.clamp(trunc(model.G(candidate["position_y_" + s]), 16), 22) for s in sides]
    Z = [model.clamp(trunc(model.G(candidate["position_z_" + s]), 16), 22) for s in sides]
    C = [model.clamp(trunc(model.G(candidate["cos_phi_" + s]), 12), 14) for s in sides]
    S = [model.clamp(trunc(model.G(candidate["sin_phi_" + s]), 12), 14) for s in sides]
    T = [sign16(candidate["tan_lambda_" + s]) for s in sides]
    w = [abs(sign16(candidate["q_over_pt_" + s])) for s in sides]
    Q = [trunc(a + b, 1) - sign16(settings[key])
         for a, b, key in ((X[0], X[1], "VERTEX_X"), (Y[0], Y[1], "VERTEX_Y"), (Z[0], Z[1], "VERTEX_Z"))]
    M = [(trunc(C[i] * w[1 - i], 12), trunc(S[i] * w[1 - i], 12), trunc(T[i] * w[1 - i], 12)) for i in range(2)]
    P = [M[0][k] + M[1][k] for k in range(3)]
    Qp = [trunc(q, 4) for q in Q]
    dot = sum(P[k] * Qp[k] for k in range(3))
    N = [sum(m * m for m in M[i]) for i in range(2)]
    Dp = sum(M[0][k] * M[1][k] for k in range(3))
    W = w[0] * w[1]
    Wt = (W * W) >> 24

    def ms(mass):
        return (Wt * mass) >> 14

    shift = max(0, (max(N) + ms(model.PROTON_MASS2)).bit_length() - 26)

    def bound(limit, masses):
        q = trunc(Dp + trunc(Wt * (limit - masses), 15), shift)
        return min(max(q, -(1 << 26)), 1 << 26)

    values = {
        "Mx1": M[0][0], "My1": M[0][1], "Mz1": M[0][2], "Mx2": M[1][0], "My2": M[1][1], "Mz2": M[1][2],
        "W": W, "Qx": Q[0], "Qy": Q[1], "Qz": Q[2], "Qpx": Qp[0], "Qpy": Qp[1], "Qpz": Qp[2],
        "N1": N[0], "N2": N[1], "Dp": Dp, "pp": sum(p * p for p in P) >> 10, "Wt": Wt,
        "qq": sum(q * q for q in Qp) >> 10, "dot_positive": int(dot > 0), "dd": dot >> 10 if dot > 0 else 0,
        "q_lambda_high": bound(settings["LAMBDA_HIGH"], 14742), "q_lambda_low": bound(settings["LAMBDA_LOW"], 14742),
        "q_k0s_high": bound(settings["K0S_HIGH"], 638), "q_k0s_low": bound(settings["K0S_LOW"], 638),
        "sum_pos_proton": N[0] + ms(model.PROTON_MASS2), "sum_neg_proton": N[1] + ms(model.PROTON_MASS2),
        "sum_pos_pion": N[0] + ms(model.PION_MASS2), "sum_neg_pion": N[1] + ms(model.PION_MASS2),
        "shift": shift,
    }
    for name, track, mass in (("e1_proton", 0, model.PROTON_MASS2), ("e2_pion", 1, model.PION_MASS2),
                              ("e1_pion", 0, model.PION_MASS2), ("e2_proton", 1, model.PROTON_MASS2)):
        values[name] = (N[track] + ms(mass)) >> shift
    result = model.select(candidate, settings)
    mass = result["mass"]
    values.update({
        "dca_ok": int(result["dca_ok"]), "radius_ok": int(result["radius_ok"]), "point_ok": int(result["point_ok"]),
        "lambda_high_ok": int(mass["Lambda"]["high_ok"]), "lambda_low_ok": int(mass["Lambda"]["low_ok"]),
        "anti_high_ok": int(mass["anti-Lambda"]["high_ok"]), "anti_low_ok": int(mass["anti-Lambda"]["low_ok"]),
        "k0s_high_ok": int(mass["K0S"]["high_ok"]),
        "k0s_ok": int(mass["K0S"]["high_ok"] and mass["K0S"]["low_ok"]),
    })
    values["e1p_e2pi"] = (values["e1_proton"], values["e2_pion"])
    values["e1pi_e2p"] = (values["e1_pion"], values["e2_proton"])
    return values


# ============================================================================
# Window edges
# ============================================================================

# window setting and the test it moves, each monotonic in the setting
EDGE_TESTS = [
    ("DCA_CUT",       lambda r: r["dca_ok"]),
    ("RADIUS_MIN",    lambda r: r["radius_ok"]),
    ("RADIUS_MAX",    lambda r: r["radius_ok"]),
    ("POINTING_COS2", lambda r: r["point_ok"]),
    ("K0S_HIGH",      lambda r: r["mass"]["K0S"]["high_ok"]),
    ("K0S_LOW",       lambda r: r["mass"]["K0S"]["low_ok"]),
    ("LAMBDA_HIGH",   lambda r: r["mass"]["Lambda"]["high_ok"]),
    ("LAMBDA_LOW",    lambda r: r["mass"]["Lambda"]["low_ok"]),
    ("LAMBDA_HIGH",   lambda r: r["mass"]["anti-Lambda"]["high_ok"]),
    ("LAMBDA_LOW",    lambda r: r["mass"]["anti-Lambda"]["low_ok"]),
]


def edge_settings(rng, candidate, settings):
    """Settings with one window placed on the edge of this candidate, or None."""
    key, test = rng.choice(EDGE_TESTS)

    def holds(value):
        trial = dict(settings)
        trial[key] = value
        return test(model.select(candidate, trial))

    low, high = 0, 0xFFFF
    if holds(low) == holds(high):
        return None
    # first value on the side where the test changes
    while high - low > 1:
        middle = (low + high) // 2
        if holds(middle) == holds(0):
            low = middle
        else:
            high = middle
    edged = dict(settings)
    edged[key] = max(0, min(0xFFFF, high + rng.choice([-1, 0, 0, 1])))
    return edged


def rounding_settings(rng, candidate, settings):
    """A window limit b with Wt (b - mp - mn) one above a multiple of 2^15
    and below zero, where K truncates toward zero, or None."""
    values = intermediates(candidate, settings)
    weight = values["Wt"]
    if weight % 2 == 0:
        return None
    limit_key, masses = rng.choice([("LAMBDA_LOW", 14742), ("LAMBDA_HIGH", 14742),
                                    ("K0S_LOW", 638), ("K0S_HIGH", 638)])
    offset = pow(weight, -1, 1 << 15) - (1 << 15)
    if offset < -masses:
        return None
    edged = dict(settings)
    edged[limit_key] = masses + offset
    return edged


def saturation_settings(rng, candidate, settings):
    """A window limit that puts trunc((Dp + K) / 2^sh) exactly on 2^26, the
    edge of the clamp, or one step inside it, or None. The lower edge cannot
    be reached, since |Dp + K| stays below max(N) + ms(14423)."""
    limit_key, masses = rng.choice([("LAMBDA_LOW", 14742), ("LAMBDA_HIGH", 14742),
                                    ("K0S_LOW", 638), ("K0S_HIGH", 638)])
    values = intermediates(candidate, settings)
    weight, mixed, shift = values["Wt"], values["Dp"], values["shift"]
    trunc = model.trunc_shift

    def bound(limit):
        return trunc(mixed + trunc(weight * (limit - masses), 15), shift)

    for target in rng.sample([1 << 26, (1 << 26) - 1], 2):
        low, high = 0, 0xFFFF
        if not bound(low) <= target <= bound(high):
            continue
        while high - low > 1:
            middle = (low + high) // 2
            if bound(middle) < target:
                low = middle
            else:
                high = middle
        for limit in (low, high):
            if bound(limit) == target:
                edged = dict(settings)
                edged[limit_key] = limit
                return edged
    return None


def tie_geometry(rng, settings):
    """A vertex on the x axis exactly 16 RADIUS_MIN or 16 RADIUS_MAX out, or
    two points exactly DCA_CUT apart, each limit set to the value."""
    candidate = decay_candidate(rng)
    edged = dict(settings)
    edged.update(VERTEX_X=0, VERTEX_Y=0)
    limit = rng.randint(1, 0xFFFF)
    if rng.random() < 0.5:
        key = rng.choice(["RADIUS_MIN", "RADIUS_MAX"])
        edged[key] = limit
        separation = 0
        centre = 16 * limit * rng.choice([1, -1])
    else:
        edged["DCA_CUT"] = limit
        separation = limit
        centre = rng.randint(-(1 << 20), 1 << 20)
    for side, offset in (("pos", separation), ("neg", 0)):
        candidate["position_x_" + side] = model.norm((centre + offset) << 16)
        candidate["position_y_" + side] = 0
        candidate["position_z_" + side] = model.norm(1000 << 16)
    if abs(centre + separation) >= (1 << 21) - 1:
        return None
    return candidate, edged


def directed_event(rng, settings):
    """One candidate with settings on an exact edge: a geometric tie, or a
    rounding or clamp edge of the mass test."""
    if rng.random() < 0.4:
        return tie_geometry(rng, settings)
    search = rng.choice([rounding_settings, saturation_settings])
    for _ in range(400):
        candidate = decay_candidate(rng)
        if search is saturation_settings:
            magnitude = rng.randint(6000, 32767)
            candidate["q_over_pt_pos"] = magnitude
            if rng.random() < 0.5:
                # Back to back and steep, so that Dp is near -N, N outweighs
                # Wt and q comes close to its lower bound.
                magnitude = rng.randint(100, 3000)
                candidate["q_over_pt_pos"] = magnitude
                candidate["q_over_pt_neg"] = (-magnitude) & 0xFFFF
                candidate["tan_lambda_pos"] = rng.choice([1, -1]) * rng.randint(8000, 32767) & 0xFFFF
                candidate["tan_lambda_neg"] = (-model.signed16(candidate["tan_lambda_pos"])) & 0xFFFF
                for name in ("cos_phi", "sin_phi"):
                    candidate[name + "_neg"] = candidate[name + "_pos"] ^ 0x800000
        edged = search(rng, candidate, settings)
        if edged is not None:
            return candidate, edged
    return None


# ============================================================================
# Directives
# ============================================================================

# closest spacing of any two pulses
PULSE_SPACING = 4

# cycles after a pulse covered by the reset and scan runs, past the outcome
RESET_OFFSETS = 37


class Spacing:
    """Cycle of the last pulse and of the last candidate, from which the
    smallest legal gap before the next pulse follows."""

    def __init__(self, lanes):
        self.interval = 8 // lanes
        self.clear()

    def clear(self):
        self.last_pulse = None
        self.last_candidate = None

    def least(self, trailer):
        if self.last_pulse is None:
            return 0
        least = PULSE_SPACING - 1
        if not trailer and self.last_candidate is not None:
            least = max(least, self.last_candidate + self.interval - self.last_pulse - 1)
        return least

    def take(self, trailer, gap):
        gap = max(gap, self.least(trailer))
        cycle = 0 if self.last_pulse is None else self.last_pulse + gap + 1
        self.last_pulse = cycle
        if not trailer:
            self.last_candidate = cycle
        return gap


def random_gap(rng):
    return 3 if rng.random() < 0.6 else rng.randint(3, 14)


def gap(rng, spacing, trailer):
    return spacing.take(trailer, random_gap(rng))


def candidate_line(gap_cycles, candidate, settings, probes):
    result = model.select(candidate, settings)
    lines = ["candidate %d %081x %d %016x" % (gap_cycles, model.pack_candidate(candidate),
                                              result["accepted"], result["record"])]
    if probes:
        values = intermediates(candidate, settings)
        lines.append("probe " + " ".join(str(values[name]) for name in PROBE_NAMES))
    return lines, result["accepted"]


def random_summary(rng, event_number):
    return {"bank_set": event_number & 1, "positive": rng.randint(0, 256),
            "negative": rng.randint(0, 256), "zero_drops": rng.randint(0, 63),
            "overflow_drops": rng.randint(0, 63)}


def trailer_line(gap_cycles, event_number, accepted, summary):
    return "trailer %d %08x %016x" % (gap_cycles, pack_summary(summary),
                                      trailer_record(event_number, accepted, summary))


def long_lines(rng, spacing):
    """One event past 65535 records, then a wrap of the event number."""
    settings = model.reset_settings()
    while True:
        candidate = decay_candidate(rng)
        result = model.select(candidate, settings)
        if result["accepted"]:
            break
    lines = ["settings %070x" % pack_settings(settings)]
    word = "%081x 1 %016x" % (model.pack_candidate(candidate), result["record"])
    lines += ["candidate %d %s" % (spacing.interval - 1, word)] * 65540
    summary = {"bank_set": 0, "positive": 256, "negative": 256, "zero_drops": 63, "overflow_drops": 63}
    for event_number in range(65538):
        lines.append("trailer 3 %08x %016x" % (pack_summary(summary),
                                               trailer_record(event_number & 0xFFFF, 65540 if event_number == 0 else 0,
                                                              summary)))
        summary = {"bank_set": (event_number + 1) & 1, "positive": rng.randint(0, 256),
                   "negative": rng.randint(0, 256), "zero_drops": rng.randint(0, 63),
                   "overflow_drops": rng.randint(0, 63)}
    return lines


def wide_settings(rng):
    settings = model.reset_settings()
    settings.update(DCA_CUT=0xFFFF, RADIUS_MIN=0, RADIUS_MAX=0xFFFF, POINTING_COS2=rng.getrandbits(16),
                    K0S_LOW=0, K0S_HIGH=0xFFFF, LAMBDA_LOW=0, LAMBDA_HIGH=0xFFFF)
    return settings


# ============================================================================
# Directed runs
# ============================================================================

INTERVAL_STEPS  = 8
INTERVAL_EVENT  = 150
BOUNDARY_EVENTS = 30


def interval_lines(rng, spacing, probes):
    """Candidates exactly at the interval and trailers exactly 4 cycles from
    the pulses on either side, with the first candidate of step s on phase s
    of an 8-cycle count. Only one settings line is used, so that the count
    runs on unbroken."""
    settings = wide_settings(rng)
    lines = ["settings %070x" % pack_settings(settings)]
    spacing.clear()
    event_number = 0
    for phase in range(INTERVAL_STEPS):
        # first candidate of the step on its phase
        least = spacing.least(False)
        while spacing.last_pulse is not None and (spacing.last_pulse + least + 1) % 8 != phase:
            least += 1
        sizes = [INTERVAL_EVENT] + [rng.choice([0, 1, 1, 2, 3]) for _ in range(BOUNDARY_EVENTS)]
        first = True
        for size in sizes:
            accepted = 0
            for _ in range(size):
                new_lines, passed = candidate_line(spacing.take(False, least if first else 0),
                                                   new_candidate(rng), settings, probes)
                lines += new_lines
                accepted += passed
                first = False
            lines.append(trailer_line(spacing.take(True, 0), event_number, accepted,
                                      random_summary(rng, event_number)))
            event_number = (event_number + 1) & 0xFFFF
    return lines


class Events:
    """Event number and accepted count of the event in progress, as the
    unit counts them since its last reset."""

    def __init__(self, rng, spacing, settings):
        self.rng = rng
        self.spacing = spacing
        self.settings = settings
        self.lines = []
        self.clear()

    def clear(self):
        self.number = 0
        self.accepted = 0
        self.spacing.clear()

    def candidate(self, gap_cycles):
        new_lines, passed = candidate_line(self.spacing.take(False, gap_cycles), new_candidate(self.rng),
                                           self.settings, False)
        self.lines += new_lines
        self.accepted += passed

    def trailer(self, gap_cycles):
        self.lines.append(trailer_line(self.spacing.take(True, gap_cycles), self.number, self.accepted,
                                       random_summary(self.rng, self.number)))
        self.number = (self.number + 1) & 0xFFFF
        self.accepted = 0


def interrupted_lines(rng, spacing, scan):
    """Traffic broken by a reset, or by a scan and then a reset, in every
    cycle from the pulse of a target to past its outcome, each followed by
    one exact event."""
    events = Events(rng, spacing, model.reset_settings())
    rounds = 2 if scan else 4
    for round_index in range(rounds):
        for offset in range(RESET_OFFSETS):
            if offset == 0 or rng.random() < 0.1:
                events.settings = rng.choice([random_settings(rng), wide_settings(rng)])
                events.lines.append("settings %070x" % pack_settings(events.settings))
                spacing.clear()

            # Round 1 has the target alone. The others add a lead-in and
            # pulses after the target that still come before the reset.
            kind = round_index if round_index < 3 else rng.randrange(3)
            for _ in range(0 if kind == 1 else rng.choice([1, 2, 5])):
                events.candidate(random_gap(rng))
            if kind == 2 and rng.random() < 0.5:
                events.trailer(random_gap(rng))
            else:
                events.candidate(random_gap(rng))
            target = spacing.last_pulse
            while kind != 1:
                trailer = rng.random() < 0.3
                follower_gap = max(spacing.least(trailer), random_gap(rng))
                if spacing.last_pulse + follower_gap + 1 - target >= offset:
                    break
                if trailer:
                    events.trailer(follower_gap)
                else:
                    events.candidate(follower_gap)

            interrupt_gap = offset - (spacing.last_pulse - target) - 1
            if scan:
                events.lines.append("scan %d %d" % (interrupt_gap, rng.randint(1, 6)))
                events.lines.append("reset %d" % rng.randint(0, 4))
            else:
                events.lines.append("reset %d" % interrupt_gap)
            events.clear()

            # one exact event, its first pulse often in the first cycle after the reset
            size = rng.choice([0, 1, 2, 3, 5])
            first_gap = 0 if rng.random() < 0.5 else random_gap(rng)
            for index in range(size):
                events.candidate(first_gap if index == 0 else random_gap(rng))
            events.trailer(first_gap if size == 0 else random_gap(rng))
    return events.lines


# ============================================================================
# Clamp and carry edges
# ============================================================================

EDGE_EVENTS = 200

# largest magnitude of a clamped 22-bit position
POSITION_LIMIT = (1 << 21) - 1

# energies whose Wt m lies this close to a multiple of 2^14
CARRY_MARGIN = 1 << 7

# hypothesis, its window registers and bound names, and the sum of each track
CARRY_TESTS = [
    ("K0S",         "K0S",    "k0s",    "sum_pos_pion",   "sum_neg_pion"),
    ("Lambda",      "LAMBDA", "lambda", "sum_pos_proton", "sum_neg_pion"),
    ("anti-Lambda", "LAMBDA", "lambda", "sum_pos_pion",   "sum_neg_proton"),
]


def clamped_candidate(rng):
    """A decay past the z range on one side. Either both z clamp, or one
    clamps and the other lies at most 360 inside the limit, so that D2 stays
    within the record's dca field. Tracks lean toward that side, so that the
    pointing test can pass."""
    candidate = decay_candidate(rng)
    sign = rng.choice([1, -1])
    clamped = rng.choice([["pos"], ["neg"], ["pos", "neg"], ["pos", "neg"]])
    for side in ("pos", "neg"):
        if side in clamped:
            z = rng.choice([POSITION_LIMIT + 1, rng.randint(POSITION_LIMIT + 1, 1 << 29)])
        else:
            z = POSITION_LIMIT - rng.choice([0, 1, rng.randint(0, 360)])
        candidate["position_z_" + side] = model.norm(sign * ((z << 16) + rng.getrandbits(16)))
        candidate["tan_lambda_" + side] = (sign * rng.randint(2000, 32767)) & 0xFFFF
    return candidate


def clamped_event(rng):
    """A clamped candidate, accepted where a few tries allow, with DCA_CUT
    open or on the edge of its D2."""
    for _ in range(50):
        candidate = clamped_candidate(rng)
        settings = wide_settings(rng)
        settings["POINTING_COS2"] = rng.choice([0, 0, rng.getrandbits(16)])
        distance = model.select(candidate, settings)["D2"]
        cut = math.isqrt(distance)
        if cut * cut < distance:
            cut += 1
        settings["DCA_CUT"] = rng.choice([0xFFFF, cut, cut, min(0xFFFF, cut + rng.randint(1, 1000))])
        if model.select(candidate, settings)["accepted"]:
            break
    return candidate, settings


def carry_weights(rng):
    """q/pT magnitudes for which Wt m of one mass lies within CARRY_MARGIN of
    a multiple of 2^14, and the direction of that carry."""
    while True:
        weights = [rng.randint(150, 900), rng.randint(150, 900)]
        weight = (weights[0] * weights[1]) ** 2 >> 24
        for mass in rng.sample([model.PION_MASS2, model.PROTON_MASS2], 2):
            fraction = weight * mass % (1 << 14)
            if fraction >= (1 << 14) - CARRY_MARGIN:
                return weights, mass, 1
            if fraction < CARRY_MARGIN:
                return weights, mass, -1


def carry_event(rng):
    """A mass window limit on the edge of one test, where a carry into or a
    borrow from the LSB of an energy next to one would change the outcome,
    or None. Every other window is open."""
    weights, mass, direction = carry_weights(rng)
    candidate = decay_candidate(rng)
    candidate["q_over_pt_pos"] = weights[0]
    candidate["q_over_pt_neg"] = (-weights[1]) & 0xFFFF
    settings = wide_settings(rng)
    settings["POINTING_COS2"] = 0
    result = model.select(candidate, settings)
    if not (result["dca_ok"] and result["radius_ok"] and result["point_ok"]):
        return None

    tests = [entry for entry in CARRY_TESTS
             if mass == model.PION_MASS2 or "proton" in entry[3] + entry[4]]
    name, register, bound, first_sum, second_sum = rng.choice(tests)
    edge = rng.choice(["low", "high"])
    key = register + "_" + edge.upper()

    def holds(limit):
        trial = dict(settings)
        trial[key] = limit
        return model.select(candidate, trial)["mass"][name][edge + "_ok"]

    low, high = 0, 0xFFFF
    if holds(low) == holds(high):
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if holds(middle) == holds(0):
            low = middle
        else:
            high = middle

    # Both limits beside the edge are tried, and the one kept is where the
    # energies moved one LSB toward the carry change the test.
    for limit in rng.sample([low, high], 2):
        settings[key] = limit
        values = intermediates(candidate, settings)
        shift = values["shift"]
        q = values["q_%s_%s" % (bound, edge)]
        energies = []
        for sum_name in (first_sum, second_sum):
            step = direction if ("proton" in sum_name) == (mass == model.PROTON_MASS2) else 0
            energies.append((values[sum_name] >> shift, (values[sum_name] + step) >> shift))
        product = energies[0][0] * energies[1][0]
        moved = energies[0][1] * energies[1][1]
        if edge == "high":
            outcome = q >= 0 and product <= q * q
            changed = q >= 0 and moved <= q * q
        else:
            outcome = q <= 0 or product >= q * q
            changed = q <= 0 or moved >= q * q
        if outcome != changed:
            return candidate, settings
    return None


def edge_lines(rng, spacing, clamped):
    """EDGE_EVENTS events of one candidate each, from clamped_event or
    carry_event, each with its own settings."""
    lines = []
    event_number = 0
    while event_number < EDGE_EVENTS:
        event = clamped_event(rng) if clamped else carry_event(rng)
        if event is None:
            continue
        candidate, settings = event
        lines.append("settings %070x" % pack_settings(settings))
        spacing.clear()
        new_lines, accepted = candidate_line(gap(rng, spacing, False), candidate, settings, False)
        lines += new_lines
        lines.append(trailer_line(gap(rng, spacing, True), event_number, accepted,
                                  random_summary(rng, event_number)))
        event_number += 1
    return lines


# ============================================================================
# Random traffic
# ============================================================================

def traffic_lines(rng, spacing, directives_wanted, probes):
    lines = []
    event_number = 0
    while len(lines) < directives_wanted:
        settings = random_settings(rng)
        count = rng.choice([0, 1, 2, 3, 5, 8, 12, 20])
        candidates = [new_candidate(rng) for _ in range(count)]
        directed = directed_event(rng, settings) if rng.random() < 0.1 else None
        if directed is not None:
            candidates, settings = [directed[0]], directed[1]
        elif candidates and rng.random() < 0.5:
            wide = dict(settings)
            wide.update(DCA_CUT=0xFFFF, RADIUS_MIN=0, RADIUS_MAX=0xFFFF, POINTING_COS2=0,
                        K0S_LOW=0, K0S_HIGH=0xFFFF, LAMBDA_LOW=0, LAMBDA_HIGH=0xFFFF)
            edged = edge_settings(rng, candidates[0], rng.choice([settings, wide]))
            if edged is not None:
                settings = edged
        lines.append("settings %070x" % pack_settings(settings))
        spacing.clear()
        accepted = 0
        reset_at = rng.randint(0, count) if rng.random() < 0.05 and not probes else None
        for index, candidate in enumerate(candidates):
            if index == reset_at:
                break
            new_lines, passed = candidate_line(gap(rng, spacing, False), candidate, settings, probes)
            lines += new_lines
            accepted += passed
        if reset_at is not None:
            lines.append("reset %d" % rng.randint(0, 40))
            spacing.clear()
            event_number = 0
            continue
        summary = random_summary(rng, event_number)
        lines.append(trailer_line(gap(rng, spacing, True), event_number, accepted, summary))
        event_number = (event_number + 1) & 0xFFFF
    return lines


def main():
    seed = int(sys.argv[1])
    directives_wanted = int(sys.argv[2])
    path = sys.argv[3]
    options = sys.argv[4:]
    lanes = int(options[options.index("--lanes") + 1]) if "--lanes" in options else 1
    if lanes not in (1, 2):
        sys.exit("selection_cases.py: --lanes must be 1 or 2")
    probes = "--probes" in options
    rng = random.Random(seed)
    spacing = Spacing(lanes)
    if "--long" in options:
        lines = long_lines(rng, spacing)
    elif "--interval" in options:
        lines = interval_lines(rng, spacing, probes)
    elif "--resets" in options or "--scan" in options:
        lines = interrupted_lines(rng, spacing, "--scan" in options)
    elif "--saturated" in options or "--carries" in options:
        lines = edge_lines(rng, spacing, "--saturated" in options)
    else:
        lines = []
    lines += traffic_lines(rng, spacing, directives_wanted - len(lines), probes)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("end %d\n" % len(lines))


if __name__ == "__main__":
    main()
