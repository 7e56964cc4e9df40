# ============================================================================
# tracks.py : helices, decays and track words for the test cases
# ============================================================================

import math

import v0f_model as model

# ============================================================================
# Physics constants
# ============================================================================

FIELD_TESLA    = 0.5
CURVATURE_UNIT = 0.299792458 * FIELD_TESLA     # 1/m per c/GeV
POSITION_LSB   = 2.0e-6                        # m

PION_MASS   = 0.13957
PROTON_MASS = 0.938272
K0S_MASS    = 0.497611
LAMBDA_MASS = 1.115683

# name           mass          positive daughter  negative daughter
DECAYS = {
    "K0S":         (K0S_MASS,    PION_MASS,         PION_MASS),
    "Lambda":      (LAMBDA_MASS, PROTON_MASS,       PION_MASS),
    "anti-Lambda": (LAMBDA_MASS, PION_MASS,         PROTON_MASS),
}

# radii of the measuring layers, m
LAYERS = [0.039, 0.076, 0.15, 0.24, 0.35, 0.45, 0.60, 0.80]


# ============================================================================
# Helix
# ============================================================================

class Helix:
    """Helix in the block's convention: positive charge turns counterclockwise."""

    def __init__(self, origin, phi, tan_lambda, q_over_pt):
        self.origin = tuple(origin)
        self.phi = phi
        self.tan_lambda = tan_lambda
        self.q_over_pt = q_over_pt
        self.kappa = q_over_pt * CURVATURE_UNIT

    def point(self, s):
        x0, y0, z0 = self.origin
        angle = self.kappa * s
        if abs(angle) < 1e-9:
            along = s * (1.0 - angle * angle / 6.0)
            across = s * angle / 2.0
        else:
            along = math.sin(angle) / self.kappa
            across = (1.0 - math.cos(angle)) / self.kappa
        c = math.cos(self.phi)
        n = math.sin(self.phi)
        return (x0 + along * c - across * n,
                y0 + along * n + across * c,
                z0 + self.tan_lambda * s)

    def direction(self, s):
        angle = self.phi + self.kappa * s
        return math.cos(angle), math.sin(angle)

    def tangent(self, s):
        c, n = self.direction(s)
        return c, n, self.tan_lambda

    def moved(self, s):
        return Helix(self.point(s), self.phi + self.kappa * s,
                     self.tan_lambda, self.q_over_pt)

    def layer_arc(self, radius):
        """First arc length past the origin at which the helix reaches radius."""
        step = 0.002
        s = 0.0
        x, y, _ = self.point(s)
        if math.hypot(x, y) >= radius:
            return None
        while s < 3.0:
            s_next = s + step
            x, y, _ = self.point(s_next)
            if math.hypot(x, y) >= radius:
                low, high = s, s_next
                for _ in range(50):
                    middle = 0.5 * (low + high)
                    x, y, _ = self.point(middle)
                    if math.hypot(x, y) >= radius:
                        high = middle
                    else:
                        low = middle
                return high
            s = s_next
        return None

    def first_layer_arc(self):
        x, y, _ = self.origin
        start = math.hypot(x, y)
        for radius in LAYERS:
            if radius > start + 0.005:
                return self.layer_arc(radius)
        return None


def track_word(helix):
    """Track word of a helix at its origin, fields rounded to their LSB."""
    x, y, z = helix.origin
    q_over_pt = int(round(helix.q_over_pt * 4096))
    if q_over_pt == 0:
        raise ValueError("q/pT rounds to zero")
    return model.pack_track(
        x=int(round(x / POSITION_LSB)),
        y=int(round(y / POSITION_LSB)),
        z=int(round(z / POSITION_LSB)),
        cos_phi=max(-32767, min(32767, int(round(math.cos(helix.phi) * 32768)))),
        sin_phi=max(-32767, min(32767, int(round(math.sin(helix.phi) * 32768)))),
        tan_lambda=int(round(helix.tan_lambda * 4096)),
        q_over_pt=q_over_pt)


def helix_of_word(word):
    """Helix whose origin and direction are the stored track fields."""
    fields = model.unpack_track(word)
    origin = (fields["x"] * POSITION_LSB, fields["y"] * POSITION_LSB,
              fields["z"] * POSITION_LSB)
    phi = math.atan2(fields["sin_phi"], fields["cos_phi"])
    return Helix(origin, phi, fields["tan_lambda"] / 4096.0,
                 fields["q_over_pt"] / 4096.0)


# ============================================================================
# Closest approach in double precision
# ============================================================================

def closest_approach(helix1, helix2, s1=0.0, s2=0.0, curve="helix"):
    """Newton search for the closest points, from arc lengths s1, s2.

    With curve = "second_order" the block's own second-order curves are used.
    """
    def evaluate(helix, s):
        if curve == "helix":
            return helix.point(s), helix.tangent(s)
        x0, y0, z0 = helix.origin
        c0 = math.cos(helix.phi)
        n0 = math.sin(helix.phi)
        theta = helix.kappa * s
        w = s * theta / 2.0
        h = 1.0 - theta * theta / 2.0
        point = (x0 + s * c0 - w * n0, y0 + s * n0 + w * c0,
                 z0 + helix.tan_lambda * s)
        return point, (c0 * h - n0 * theta, n0 * h + c0 * theta, helix.tan_lambda)

    for _ in range(100):
        p1, t1 = evaluate(helix1, s1)
        p2, t2 = evaluate(helix2, s2)
        r = [p1[k] - p2[k] for k in range(3)]
        a = sum(t * t for t in t1)
        c = sum(t * t for t in t2)
        b = sum(t1[k] * t2[k] for k in range(3))
        d1 = sum(t1[k] * r[k] for k in range(3))
        d2 = sum(t2[k] * r[k] for k in range(3))
        det = a * c - b * b
        if det <= 0:
            break
        step1 = (-c * d1 + b * d2) / det
        step2 = (-b * d1 + a * d2) / det
        s1 += step1
        s2 += step2
        if abs(step1) < 1e-12 and abs(step2) < 1e-12:
            break
    p1, _ = evaluate(helix1, s1)
    p2, _ = evaluate(helix2, s2)
    return s1, s2, p1, p2


# ============================================================================
# Particles
# ============================================================================

def momentum_vector(pt, phi, tan_lambda):
    return (pt * math.cos(phi), pt * math.sin(phi), pt * tan_lambda)


def boost(four, beta):
    bx, by, bz = beta
    b2 = bx * bx + by * by + bz * bz
    if b2 == 0:
        return four
    gamma = 1.0 / math.sqrt(1.0 - b2)
    e, px, py, pz = four
    bp = bx * px + by * py + bz * pz
    factor = (gamma - 1.0) * bp / b2 + gamma * e
    return (gamma * (e + bp), px + factor * bx, py + factor * by,
            pz + factor * bz)


def decay(kind, momentum, random):
    """Lab momenta of the positive and negative daughter of a two-body decay.

    kind is a name of DECAYS or a tuple of the three masses.
    """
    mass, mass_positive, mass_negative = DECAYS[kind] if isinstance(kind, str) else kind
    m2 = mass * mass
    p_star = math.sqrt((m2 - (mass_positive + mass_negative) ** 2)
                       * (m2 - (mass_positive - mass_negative) ** 2)) / (2.0 * mass)
    cos_theta = random.uniform(-1.0, 1.0)
    sin_theta = math.sqrt(1.0 - cos_theta * cos_theta)
    phi = random.uniform(0.0, 2.0 * math.pi)
    direction = (sin_theta * math.cos(phi), sin_theta * math.sin(phi), cos_theta)
    energy = math.sqrt(m2 + sum(p * p for p in momentum))
    beta = tuple(p / energy for p in momentum)
    daughters = []
    for sign, daughter_mass in ((1.0, mass_positive), (-1.0, mass_negative)):
        rest = (math.sqrt(daughter_mass ** 2 + p_star ** 2),
                sign * p_star * direction[0], sign * p_star * direction[1],
                sign * p_star * direction[2])
        daughters.append(boost(rest, beta)[1:])
    return daughters


def decay_helices(kind, vertex, momentum, random, tries=100):
    """Daughter helices with pT 0.2 to 3 GeV and |tan lambda| up to 1, or None."""
    for _ in range(tries):
        daughters = decay(kind, momentum, random)
        helices = [helix_from_momentum(vertex, daughters[0], 1),
                   helix_from_momentum(vertex, daughters[1], -1)]
        if all(0.2 <= 1.0 / abs(h.q_over_pt) <= 3.0 and abs(h.tan_lambda) <= 1.0
               for h in helices):
            return helices
    return None


def helix_from_momentum(origin, momentum, charge):
    px, py, pz = momentum
    pt = math.hypot(px, py)
    return Helix(origin, math.atan2(py, px), pz / pt, charge / pt)


def invariant_mass(p1, m1, p2, m2):
    e1 = math.sqrt(m1 * m1 + sum(p * p for p in p1))
    e2 = math.sqrt(m2 * m2 + sum(p * p for p in p2))
    total = [p1[k] + p2[k] for k in range(3)]
    return math.sqrt(max(0.0, (e1 + e2) ** 2 - sum(p * p for p in total)))
