# ============================================================================
# check_model.py : self-check of the bit-exact model
# ============================================================================

import math
import os
import random
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tracks
import v0f_model as model
from v0f_model import ADD, DOT, G, HALF, MUL, NEG, ONE, SUB, TWO, norm

PASSED = 0
FAILED = 0


def check(name, condition, detail=""):
    global PASSED, FAILED
    if condition:
        PASSED += 1
    else:
        FAILED += 1
        print("FAIL %s %s" % (name, detail))


def equal(name, seen, expected):
    check(name, seen == expected, "seen %r expected %r" % (seen, expected))


def is_normal(word):
    exponent = (word >> 21) & 3
    magnitude = word & model.MAGNITUDE_MASK
    if word >> 24:
        return False
    if magnitude == 0:
        return word == 0
    return exponent == 0 or magnitude >= 1 << 13


def random_word(random):
    return norm(random.choice([1, -1]) * int(2 ** random.uniform(0, 45.5)))


# ============================================================================
# Step float
# ============================================================================

def check_float():
    # decode
    equal("G ONE", G(ONE), 1 << 24)
    equal("G TWO", G(TWO), 1 << 25)
    equal("G floor", G(0x004000), 16384)
    equal("G threshold", G(0x010000), 65536)
    equal("G negative", G(0xA10000), -(1 << 24))
    equal("G largest", G(0x7FFFFF), ((1 << 21) - 1) << 24)

    # normal form
    equal("norm zero", norm(0), 0)
    equal("norm small", norm(5), 0x000005)
    equal("norm negative small", norm(-5), 0x800005)
    equal("norm top of e0", norm((1 << 21) - 1), 0x1FFFFF)
    equal("norm bottom of e1", norm(1 << 21), 0x202000)
    equal("norm truncates", norm((1 << 21) + 255), 0x202000)
    equal("norm truncates toward zero", norm(-((1 << 21) + 255)), 0xA02000)
    equal("norm e2", norm(1 << 29), 0x402000)
    equal("norm e3", norm(1 << 37), 0x602000)
    equal("norm below saturation", norm((1 << 45) - 1), 0x7FFFFF)
    equal("norm saturates", norm(1 << 45), 0x7FFFFF)
    equal("norm saturates negative", norm(-(1 << 50)), 0xFFFFFF)

    # products and their truncation
    half = norm(1 << 23)
    equal("MUL ONE ONE", MUL(ONE, ONE), ONE)
    equal("MUL TWO half", MUL(TWO, half), ONE)
    equal("MUL truncates", MUL(norm(3), half), norm(1))
    equal("MUL truncates toward zero", MUL(norm(-3), half), norm(-1))
    equal("MUL sign", MUL(NEG(ONE), TWO), NEG(TWO))
    equal("MUL below grid", MUL(norm(1), norm(1)), 0)
    equal("MUL saturates", MUL(0x7FFFFF, 0x7FFFFF), 0x7FFFFF)
    equal("MUL saturates negative", MUL(0x7FFFFF, 0xFFFFFF), 0xFFFFFF)
    equal("HALF", HALF(norm(3)), norm(1))
    equal("HALF toward zero", HALF(norm(-3)), norm(-1))
    equal("HALF ONE", HALF(ONE), half)
    equal("NEG zero", NEG(0), 0)
    equal("NEG", NEG(ONE), 0xA10000)

    # each DOT product is limited on its own, then summed exactly
    equal("DOT limits each product", DOT(0x7FFFFF, 0x7FFFFF, NEG(ONE), ONE), 0x7FFFFE)
    equal("DOT cancels", DOT(ONE, TWO, TWO, NEG(ONE)), 0)
    equal("DOT single normalization", DOT(norm(3), half, norm(3), half), norm(2))
    equal("ADD", ADD(ONE, ONE), TWO)
    equal("SUB", SUB(TWO, ONE), ONE)
    equal("SUB to zero", SUB(ONE, ONE), 0)
    equal("ADD saturates", ADD(0x7FFFFF, 0x7FFFFF), 0x7FFFFF)

    # identities on random words
    generator = random.Random(11)
    mismatches = 0
    not_normal = 0
    round_trip = 0
    for _ in range(20000):
        a = random_word(generator)
        b = random_word(generator)
        c = random_word(generator)
        d = random_word(generator)
        if ADD(a, b) != DOT(a, ONE, b, ONE):
            mismatches += 1
        for word in (MUL(a, b), DOT(a, b, c, d), ADD(a, b), SUB(a, b), HALF(a)):
            if not is_normal(word):
                not_normal += 1
        if norm(G(a)) != a:
            round_trip += 1
    equal("ADD equals DOT with ONE", mismatches, 0)
    equal("results in normal form", not_normal, 0)
    equal("normal words round trip", round_trip, 0)

    # exact input conversions
    conversions = [
        (model.float_position, 16, 20),
        (model.float_direction, 9, 16),
        (model.float_tan_lambda, 12, 16),
        (model.float_q_over_pt, 12, 16),
    ]
    for function, shift, width in conversions:
        values = [-(1 << (width - 1)), (1 << (width - 1)) - 1, -1, 1, 0]
        values += [generator.randrange(-(1 << (width - 1)), 1 << (width - 1)) for _ in range(2000)]
        lost = sum(G(function(value)) != value << shift for value in values)
        equal("exact conversion %s" % function.__name__, lost, 0)

    # interpolated reciprocal seed
    equal("SEED ONE", model.SEED(ONE), ONE)
    equal("SEED zero", model.SEED(0), 0)
    equal("SEED negative", model.SEED(NEG(ONE)), 0)
    equal("SEED table top", model.SEED(norm(1 << 31)), norm(1 << 17))
    equal("SEED just below two", model.SEED(norm((1 << 25) - 1)), norm((((1 << 24) // 255) * 8192 - ((1 << 24) // 255 - (1 << 24) // 256) * 8191 >> 13) << 7))
    # error against 1/det, less the output's own grid step
    worst = 0.0
    for _ in range(5000):
        det = norm(int(2 ** generator.uniform(14, 26)))
        y = model.SEED(det)
        exact = 2.0 ** 48 / G(det)
        grid = 2.0 ** (8 * ((y >> 21) & 3))
        worst = max(worst, (abs(G(y) - exact) - grid) / exact)
    print("interpolated reciprocal, det 2^-10 to 4: worst relative error beyond the output grid %.2e" % worst)
    check("reciprocal accuracy", worst < 2.0 ** -15, "worst %.3e" % worst)


# ============================================================================
# Loader and pair generator
# ============================================================================

def check_loader():
    word = model.pack_track(x=1000, y=-1000, z=-5, cos_phi=32767, sin_phi=0,
                            tan_lambda=-4096, q_over_pt=4096)
    fields = model.unpack_track(word)
    equal("track fields", fields, dict(x=1000, y=-1000, z=-5, cos_phi=32767, sin_phi=0,
                                       tan_lambda=-4096, q_over_pt=4096))

    # 1 GeV at 0.5 T is 6.667 m, 416672 x 16 um
    entry = model.circle(fields, 13021)
    equal("radius 1 GeV", entry["radius"], 416672)
    equal("center x positive", entry["center_x"], 125)
    equal("center y positive", entry["center_y"], -125 + 416659)
    fields_negative = dict(fields, q_over_pt=-4096)
    entry = model.circle(fields_negative, 13021)
    equal("center y negative", entry["center_y"], -125 - 416659)
    entry = model.circle(dict(fields, x=-1, y=-9), 13021)
    equal("x16 floors", (entry["center_x"], entry["center_y"] - 416659), (-1, -2))
    equal("circle word", model.pack_circle({"center_x": -1, "center_y": 2, "radius": 3}),
          0x3FFFFF | 2 << 22 | 3 << 44)

    # saturation edge: w 1627 saturates, 1628 does not
    check("radius saturates at w 1627", model.circle(dict(fields, q_over_pt=1627), 13021)["saturated"])
    check("radius not saturated at w 1628", not model.circle(dict(fields, q_over_pt=-1628), 13021)["saturated"])
    entry = model.circle(dict(fields, q_over_pt=1), 13021)
    equal("saturated radius", (entry["radius"], entry["saturated"]), ((1 << 20) - 1, True))

    # drop rules and token
    settings = model.reset_settings()
    positive = model.pack_track(0, 0, 0, 32767, 0, 0, 2000)
    negative = model.pack_track(0, 0, 0, 32767, 0, 0, -2000)
    zero = model.pack_track(0, 0, 0, 32767, 0, 0, 0)
    transfers = [(positive, 0)] * 257 + [(negative, 0)] * 3 + [(zero, 0)] * 70 + [(zero, 1)]
    event = model.load_event(transfers, settings)
    equal("stored", (len(event["positive"]), len(event["negative"])), (256, 3))
    equal("drops", (event["zero_drops"], event["overflow_drops"]), (71, 1))
    equal("token", model.token_word(1, event),
          1 << 31 | 1 << 30 | 256 << 21 | 3 << 12 | 63 << 6 | 1)
    equal("trailer", model.trailer(0x1_0005, 70000, event),
          1 << 63 | 5 << 47 | 65535 << 31 | 256 << 22 | 3 << 13 | 63 << 7 | 1 << 1)


def check_pair_test():
    def ring(x, y, radius, saturated=False):
        return {"center_x": x, "center_y": y, "radius": radius, "saturated": saturated}

    cut = 64
    check("external touch survives", model.pair_survives(ring(0, 0, 1000), ring(2064, 0, 1000), cut))
    check("external gap rejected", not model.pair_survives(ring(0, 0, 1000), ring(2065, 0, 1000), cut))
    check("internal touch survives", model.pair_survives(ring(0, 0, 3000), ring(0, 1936, 1000), cut))
    check("nested rejected", not model.pair_survives(ring(0, 0, 3000), ring(0, 1935, 1000), cut))
    check("equal radii concentric survive", model.pair_survives(ring(0, 0, 1000), ring(0, 0, 1040), cut))
    check("saturated survives", model.pair_survives(ring(0, 0, 1000), ring(10 ** 6, 0, 5, True), cut))

    settings = model.reset_settings()
    near = model.pack_track(0, 0, 0, 32767, 0, 0, 4096)
    far = model.pack_track(0, 40000, 0, 32767, 0, 0, -4096)
    other = model.pack_track(0, 0, 0, 32767, 0, 0, -4096)
    event = model.load_event([(near, 0), (near, 0), (near, 0), (far, 0), (other, 1)], settings)
    walk = model.generate_pairs(event, settings)
    expected = [(i, j) for i in range(len(event["positive"])) for j in range(len(event["negative"]))
                if model.pair_survives(event["positive"][i]["circle"], event["negative"][j]["circle"], 64)]
    equal("walk order", walk, expected)
    equal("pair word", model.pair_word(1, 200, 7), 1 << 30 | 200 << 8 | 7)


# ============================================================================
# Step on a constructed V0
# ============================================================================

def decay_pair(kind, vertex, momentum, generator, at_vertex=False):
    helices = tracks.decay_helices(kind, vertex, momentum, generator)
    if helices is None:
        return None
    if not at_vertex:
        arcs = [h.first_layer_arc() for h in helices]
        if None in arcs:
            return None
        helices = [h.moved(arc) for h, arc in zip(helices, arcs)]
    return [tracks.track_word(h) for h in helices]


def model_vertex(state):
    point1 = state["point1"]
    point2 = state["point2"]
    return ([model.to_real(point1[c]) * 512e-6 for c in ("px", "py", "pz")],
            [model.to_real(point2[c]) * 512e-6 for c in ("px", "py", "pz")])


def check_step():
    settings = model.reset_settings()
    generator = random.Random(5)

    # one K0S from a vertex at 10 cm
    vertex = (0.098, 0.02, 0.031)
    words = decay_pair("K0S", vertex, (1.2, 0.25, 0.38), generator)
    fields = [model.unpack_track(word) for word in words]
    outcome, steps, state = model.run_pair(fields[0], fields[1], settings)
    helices = [tracks.helix_of_word(word) for word in words]
    true = tracks.closest_approach(helices[0], helices[1])
    second = tracks.closest_approach(helices[0], helices[1], curve="second_order")
    point1, point2 = model_vertex(state)
    error_second = max(math.dist(point1, second[2]), math.dist(point2, second[3])) * 1e6
    error_true = max(math.dist(point1, true[2]), math.dist(point2, true[3])) * 1e6
    error_arc = max(abs(model.to_real(state["s1"]) * 512e-6 - second[0]),
                    abs(model.to_real(state["s2"]) * 512e-6 - second[1])) * 1e6
    print("K0S at 10 cm: %s at step %d, arc lengths %.1f and %.1f mm" % (
        outcome, steps, true[0] * 1e3, true[1] * 1e3))
    print("  position error %.2f um against the second-order curves, %.2f um against the helices,"
          " arc error %.2f um" % (error_second, error_true, error_arc))
    equal("K0S converges", outcome, model.CONVERGED)
    check("K0S position against second-order curves", error_second < 8.0, "%.2f um" % error_second)
    check("K0S position against helices", error_true < 30.0, "%.2f um" % error_true)

    # same decay with both tracks given at the vertex converges at step 1
    words_at_vertex = decay_pair("K0S", vertex, (1.2, 0.25, 0.38), random.Random(5), at_vertex=True)
    fields = [model.unpack_track(word) for word in words_at_vertex]
    outcome, steps, _ = model.run_pair(fields[0], fields[1], settings)
    equal("common reference point converges at step 1", (outcome, steps), (model.CONVERGED, 1))

    # determinant against double precision
    det_model = model.to_real(state["det"])
    tangents = [helices[k].tangent(second[k]) for k in range(2)]
    a = sum(t * t for t in tangents[0])
    c = sum(t * t for t in tangents[1])
    b = sum(tangents[0][k] * tangents[1][k] for k in range(3))
    det_true = a * c - b * b
    print("  det %.6f against %.6f in double precision" % (det_model, det_true))
    check("determinant", abs(det_model / det_true - 1) < 0.01, "%.6f %.6f" % (det_model, det_true))

    # parallel tracks fall under the determinant floor
    parallel = model.pack_track(50000, 0, 0, 32767, 0, 0, 4096)
    partner = model.pack_track(50000, 100, 0, 32767, 0, 0, -4096)
    outcome, steps, _ = model.run_pair(model.unpack_track(parallel), model.unpack_track(partner), settings)
    equal("parallel tracks singular at step 1", (outcome, steps), (model.SINGULAR, 1))

    # an ensemble of decays from a few cm to 40 cm
    converged, errors = decay_ensemble(settings, random.Random(6))
    check("ensemble median error", errors[len(errors) // 2] < 5.0, "%.1f um" % errors[len(errors) // 2])
    check("ensemble worst error", errors[-1] < 50.0, "%.1f um" % errors[-1])
    check("ensemble converges mostly", converged >= 0.6 * 150, "%d of 150" % converged)
    decay_ensemble(dict(settings, STEP_THRESHOLD=0x040000), random.Random(6))


def decay_ensemble(settings, generator, count=150):
    outcomes = {}
    errors = []
    errors_true = []
    for number in range(count):
        kind = ("K0S", "Lambda", "anti-Lambda")[number % 3]
        words = None
        while words is None:
            pt = generator.uniform(0.5, 3.0)
            phi = generator.uniform(0.0, 0.35)
            tan_lambda = generator.uniform(-0.8, 0.8)
            radius = generator.uniform(0.02, 0.40)
            vertex = (radius * math.cos(phi), radius * math.sin(phi), radius * tan_lambda)
            words = decay_pair(kind, vertex, tracks.momentum_vector(pt, phi, tan_lambda), generator)
        fields = [model.unpack_track(word) for word in words]
        outcome, steps, state = model.run_pair(fields[0], fields[1], settings)
        outcomes[(outcome, steps)] = outcomes.get((outcome, steps), 0) + 1
        if outcome != model.CONVERGED:
            continue
        helices = [tracks.helix_of_word(word) for word in words]
        second = tracks.closest_approach(helices[0], helices[1], curve="second_order")
        point1, point2 = model_vertex(state)
        errors.append(max(math.dist(point1, second[2]), math.dist(point2, second[3])) * 1e6)
        middle = [(point1[k] + point2[k]) / 2 for k in range(3)]
        errors_true.append(math.dist(middle, vertex) * 1e6)
    errors.sort()
    errors_true.sort()
    converged = sum(n for (outcome, _), n in outcomes.items() if outcome == model.CONVERGED)
    mean_steps = sum(steps * n for (_, steps), n in outcomes.items()) / float(count)
    print("%d decays, tracks at their first layer, STEP_THRESHOLD 0x%06X: %d converged, mean %.2f steps" % (
        count, settings["STEP_THRESHOLD"], converged, mean_steps))
    print("  outcomes %s" % ", ".join("%s %d: %d" % (o, s, n) for (o, s), n in sorted(outcomes.items())))
    print("  position error against the second-order curves: median %.1f um, 90%% %.1f um, worst %.1f um" % (
        errors[len(errors) // 2], errors[int(0.9 * len(errors))], errors[-1]))
    print("  vertex error against the true decay point: median %.1f um, 90%% %.1f um" % (
        errors_true[len(errors_true) // 2], errors_true[int(0.9 * len(errors_true))]))
    return converged, errors


# ============================================================================
# Selection windows
# ============================================================================

def candidate_from(points, directions, tan_lambdas, q_over_pts):
    """Candidate from closest points (m), transverse directions and raw fields."""
    candidate = {"positive_index": 1, "negative_index": 2, "steps": 3}
    for side, point, direction, tan_lambda, q_over_pt in zip(
            ("pos", "neg"), points, directions, tan_lambdas, q_over_pts):
        for axis, value in zip("xyz", point):
            candidate["position_%s_%s" % (axis, side)] = norm(int(round(value / 512e-6 * 2 ** 24)))
        candidate["cos_phi_" + side] = norm(int(round(direction[0] * 2 ** 24)))
        candidate["sin_phi_" + side] = norm(int(round(direction[1] * 2 ** 24)))
        candidate["tan_lambda_" + side] = tan_lambda & 0xFFFF
        candidate["q_over_pt_" + side] = q_over_pt & 0xFFFF
    return candidate


def decay_candidate(kind, vertex, momentum, generator, offset=(0.0, 0.0, 0.0)):
    helices = tracks.decay_helices(kind, vertex, momentum, generator)
    if helices is None:
        return None
    directions = [(math.cos(h.phi), math.sin(h.phi)) for h in helices]
    tan_lambdas = [int(round(h.tan_lambda * 4096)) for h in helices]
    q_over_pts = [int(round(h.q_over_pt * 4096)) for h in helices]
    second = tuple(vertex[k] + offset[k] for k in range(3))
    return candidate_from((vertex, second), directions, tan_lambdas, q_over_pts)


def mass_edge(candidate, name, settings):
    """Smallest high bound that the candidate passes, by bisection."""
    low_name, high_name = {"K0S": ("K0S_LOW", "K0S_HIGH")}.get(name, ("LAMBDA_LOW", "LAMBDA_HIGH"))
    low, high = 0, 65535
    while low < high:
        middle = (low + high) // 2
        trial = dict(settings, **{low_name: 0, high_name: middle})
        if model.select(candidate, trial)["mass"][name]["high_ok"]:
            high = middle
        else:
            low = middle + 1
    return low


def check_selection():
    settings = model.reset_settings()
    generator = random.Random(7)
    vertex = (0.1, 0.02, 0.03)
    momentum = (1.0, 0.2, 0.3)

    base = {kind: decay_candidate(kind, vertex, momentum, random.Random(9)) for kind in tracks.DECAYS}
    bits = {"K0S": 1 << 60, "Lambda": 1 << 61, "anti-Lambda": 1 << 62}
    for kind, candidate in base.items():
        result = model.select(candidate, settings)
        check("%s accepted" % kind, result["accepted"] and result["mask"] & bits[kind], str(result))

    def accepted(candidate, updated=None):
        return model.select(candidate, updated or settings)["accepted"]

    # distance of closest approach: 500 um cut
    for gap, expected in ((0.00049, True), (0.00051, False)):
        candidate = decay_candidate("K0S", vertex, momentum, random.Random(9), (0.0, 0.0, gap))
        equal("dca %.0f um" % (gap * 1e6), accepted(candidate), expected)
    candidate = base["K0S"]
    D2 = model.select(candidate, settings)["D2"]
    equal("dca at the cut", accepted(candidate, dict(settings, DCA_CUT=math.isqrt(D2))), True)
    if D2 > 0:
        equal("dca under the cut", accepted(candidate, dict(settings, DCA_CUT=math.isqrt(D2 - 1))), False)

    # decay radius: 0.5 mm to 1 m
    R2 = model.select(candidate, settings)["R2"]
    root = math.isqrt(R2)
    low_edge = root // 16
    equal("radius min at the vertex", accepted(candidate, dict(settings, RADIUS_MIN=low_edge)),
          (16 * low_edge) ** 2 <= R2)
    equal("radius min above", accepted(candidate, dict(settings, RADIUS_MIN=low_edge + 1)), False)
    high_edge = -(-root // 16)
    equal("radius max at the vertex", accepted(candidate, dict(settings, RADIUS_MAX=high_edge)), True)
    equal("radius max below", accepted(candidate, dict(settings, RADIUS_MAX=high_edge - 2)), False)
    close = decay_candidate("K0S", (0.0002, 0.0001, 0.0), momentum, random.Random(9))
    equal("radius under 0.5 mm", accepted(close), False)
    far = decay_candidate("K0S", (0.95, 0.4, 0.2), momentum, random.Random(9))
    equal("radius over 1 m", accepted(far), False)

    # pointing: cos 0.99 limit
    equal("pointing from a shifted vertex", accepted(candidate, dict(settings, VERTEX_Y=-2000)), True)
    equal("pointing with the vertex beside", accepted(candidate, dict(settings, VERTEX_Y=20000)), False)
    backward = decay_candidate("K0S", vertex, tuple(-p for p in momentum), random.Random(9))
    equal("pointing backward", accepted(backward), False)
    equal("pointing any angle ahead", accepted(backward, dict(settings, POINTING_COS2=0)), False)
    sideways = decay_candidate("K0S", vertex, (-0.1, 1.0, 0.0), random.Random(9))
    equal("pointing sideways", accepted(sideways), False)
    equal("pointing sideways without limit", accepted(sideways, dict(settings, POINTING_COS2=0)), True)

    # mass windows: each bound moved over the candidate's own mass
    for kind, low_name, high_name in (("K0S", "K0S_LOW", "K0S_HIGH"),
                                      ("Lambda", "LAMBDA_LOW", "LAMBDA_HIGH"),
                                      ("anti-Lambda", "LAMBDA_LOW", "LAMBDA_HIGH")):
        candidate = base[kind]
        mass2 = mass_squared(candidate, kind) * 16384
        below = int(math.floor(mass2)) - 30
        above = int(math.ceil(mass2)) + 30
        result = model.select(candidate, dict(settings, **{low_name: below, high_name: above}))
        check("%s window around its mass" % kind, result["mask"] & bits[kind])
        result = model.select(candidate, dict(settings, **{low_name: above, high_name: above + 200}))
        check("%s window above its mass" % kind, not result["mask"] & bits[kind])
        result = model.select(candidate, dict(settings, **{low_name: below - 200, high_name: below}))
        check("%s window below its mass" % kind, not result["mask"] & bits[kind])

    # integer mass test against double precision, V0 momentum up to 1.5 GeV
    disagreements = 0
    tested = 0
    while tested < 2000:
        kind = generator.choice(list(tracks.DECAYS))
        p = generator.uniform(0.5, 1.5)
        candidate = decay_candidate(kind, vertex, (p, 0.1 * p, generator.uniform(-0.5, 0.5) * p), generator)
        if candidate is None:
            continue
        tested += 1
        result = model.select(candidate, settings)
        for name, _, _, low_name, high_name, bit in model.HYPOTHESES:
            mass2 = mass_squared(candidate, name) * 16384
            inside = settings[low_name] <= mass2 <= settings[high_name]
            edge = min(abs(mass2 - settings[low_name]), abs(mass2 - settings[high_name]))
            if inside != bool(result["mask"] & (1 << bit)) and edge > 24:
                disagreements += 1
    equal("mass windows agree with double precision", disagreements, 0)

    # resolution of the mass test by momentum, for the record
    for p in (1.0, 2.0, 3.0):
        errors = []
        while len(errors) < 30:
            candidate = decay_candidate("K0S", vertex, (0.98 * p, 0.2 * p, 0.1 * p), generator)
            if candidate is not None:
                errors.append(mass_edge(candidate, "K0S", settings) - mass_squared(candidate, "K0S") * 16384)
        print("K0S at %.0f GeV: high edge of the mass test minus M^2 from %.0f to %.0f (Q2.14, window width %d)" % (
            p, min(errors), max(errors), settings["K0S_HIGH"] - settings["K0S_LOW"]))

    # record fields
    result = model.select(base["K0S"], settings)
    fields = model.decode_record(result["record"])
    Qx, Qy, _ = result["Q"]
    equal("record vertex", (fields["vertex_x"], fields["vertex_y"]),
          (model.trunc_shift(Qx, 6), model.trunc_shift(Qy, 6)))
    equal("record indices", (fields["positive_index"], fields["negative_index"], fields["steps"]), (1, 2, 3))
    equal("record dca", fields["dca2"], min(result["D2"] >> 4, 8191))


def mass_squared(candidate, kind):
    """Squared mass from the candidate's fixed-point momenta, in double precision."""
    masses = {"K0S": (tracks.PION_MASS, tracks.PION_MASS),
              "Lambda": (tracks.PROTON_MASS, tracks.PION_MASS),
              "anti-Lambda": (tracks.PION_MASS, tracks.PROTON_MASS)}[kind]
    momenta = []
    for side in ("pos", "neg"):
        c = model.clamp(model.trunc_shift(G(candidate["cos_phi_" + side]), 12), 14) / 4096.0
        s = model.clamp(model.trunc_shift(G(candidate["sin_phi_" + side]), 12), 14) / 4096.0
        t = model.signed_field(candidate["tan_lambda_" + side], 16) / 4096.0
        pt = 4096.0 / abs(model.signed_field(candidate["q_over_pt_" + side], 16))
        momenta.append((c * pt, s * pt, t * pt))
    return tracks.invariant_mass(momenta[0], masses[0], momenta[1], masses[1]) ** 2


# ============================================================================
# Whole block
# ============================================================================

def check_block():
    generator = random.Random(13)
    words = []
    for kind in tracks.DECAYS:
        words += decay_pair(kind, (0.12, 0.03, 0.02), (1.4, 0.3, 0.2), generator)
    transfers = [(word, 0) for word in words]
    transfers[-1] = (transfers[-1][0], 1)
    settings = model.reset_settings()
    records, counters, results = model.run_block([transfers, [(words[0], 1)]], [settings, settings])
    equal("events", len(records), 2)
    check("trailers last", all(event[-1] >> 63 for event in records))
    check("candidates sorted", all(event[:-1] == sorted(event[:-1]) for event in records))
    equal("pairs add up", counters["PAIRS"], counters["CANDIDATES"] + counters["REJECTED"])
    equal("tracks", counters["TRACKS"], 7)
    equal("second event number", model.decode_record(records[1][-1])["event"], 1)
    check("three hypotheses found", len(records[0]) >= 4, str([hex(r) for r in records[0]]))


def main():
    for group in (check_float, check_loader, check_pair_test, check_step, check_selection, check_block):
        try:
            group()
        except Exception:
            global FAILED
            FAILED += 1
            print("FAIL %s raised" % group.__name__)
            traceback.print_exc(file=sys.stdout)
    print("%d passed, %d failed" % (PASSED, FAILED))
    return 1 if FAILED else 0


if __name__ == "__main__":
    sys.exit(main())
