# ============================================================================
# front_cases.py : loader and pair generator cases from the reference model
# ============================================================================
"""Writes the case files of the front bench into one folder.

stimulus.hex       gap (8 bits), flags (4 bits), track word (128 bits);
                   flag 0 is trk_last, flag 1 raises an apply for the next
                   event once this track is taken
settings.hex       field scale and pair cut of each event (16 bits each)
track_writes.hex   bank (4 bits), index (8 bits), track word (128 bits)
circle_writes.hex  bank (4 bits), index (8 bits), circle word (64 bits)
summaries.hex      event summary of each event, as its token without bit 31
event_writes.hex   circle writes of all events up to and including this one
pushes.hex         pair FIFO words in push order, tokens included
sizes.hex          tracks, events, writes, pushes, stored, dropped, pairs

Expected values come from model/v0f_model.py. Event n uses bank set n mod 2.

usage: front_cases.py SEED EVENTS FOLDER
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import v0f_model as model  # noqa: E402

EDGE_Q = [1, -1, 2, -2, 32767, -32768, -32767, 1627, -1628, 4096]


# ============================================================================
# Tracks and events
# ============================================================================

def random_track(rng, cluster, spread):
    if spread:
        x = rng.randint(-(1 << 19), (1 << 19) - 1)
        y = rng.randint(-(1 << 19), (1 << 19) - 1)
        cos_phi = rng.randint(-32768, 32767)
        sin_phi = rng.randint(-32768, 32767)
    else:
        x = max(-(1 << 19), min((1 << 19) - 1, cluster[0] + rng.randint(-3000, 3000)))
        y = max(-(1 << 19), min((1 << 19) - 1, cluster[1] + rng.randint(-3000, 3000)))
        cos_phi = rng.choice([rng.randint(-32768, 32767), 32767, -32768, 0])
        sin_phi = rng.choice([rng.randint(-32768, 32767), 32767, -32768, 0])
    roll = rng.random()
    if roll < 0.03:
        q_over_pt = 0
    elif roll < 0.10:
        q_over_pt = rng.choice(EDGE_Q)
    elif roll < 0.60:
        # radii of a few thousand units, so that pairs fall on both sides of the cut
        q_over_pt = rng.choice([1, -1]) * rng.randint(3000, 32767)
    else:
        q_over_pt = rng.randint(-32768, 32767) or 1
    z = rng.randint(-(1 << 19), (1 << 19) - 1)
    tan_lambda = rng.randint(-32768, 32767)
    return model.pack_track(x, y, z, cos_phi, sin_phi, tan_lambda, q_over_pt, rng.randint(0, 15))


def with_charge(word, q_over_pt):
    fields = model.unpack_track(word)
    fields["q_over_pt"] = q_over_pt
    return model.pack_track(**fields, reserved=word >> 124)


def random_event(rng):
    cluster = (rng.randint(-400000, 400000), rng.randint(-400000, 400000))
    spread = rng.random() < 0.25
    kind = rng.random()
    if kind < 0.05:
        return [random_track(rng, cluster, spread)]
    if kind < 0.07:
        return [with_charge(random_track(rng, cluster, spread), 0) for _ in range(rng.randint(1, 4))]
    if kind < 0.12:
        sign = rng.choice([1, -1])
        return [with_charge(random_track(rng, cluster, spread), sign * rng.randint(1, 32767))
                for _ in range(rng.randint(1, 12))]
    if kind < 0.15:
        # more than 256 of one charge, with the last track among the dropped
        tracks = []
        for n in range(rng.randint(270, 290)):
            word = random_track(rng, cluster, spread)
            if n % 40 != 0:
                word = with_charge(word, rng.randint(1, 32767))
            tracks.append(word)
        tracks[-1] = with_charge(tracks[-1], rng.randint(1, 32767))
        return tracks
    return [random_track(rng, cluster, spread) for _ in range(rng.randint(2, 40))]


def remainder_edge_event(rng, settings):
    """Tracks whose center products leave a remainder of 2^15 - 1 where the
    center subtracts them, the one case that the rounding constant decides."""
    tracks = []
    for _ in range(20000):
        if len(tracks) == 12:
            break
        sign = rng.choice([1, -1])
        q_over_pt = sign * rng.randint(3000, 32767)
        probe = model.pack_track(0, 0, 0, 0, 0, 0, q_over_pt)
        radius = model.circle(model.unpack_track(probe), settings["FIELD_SCALE"])["radius"]
        if radius % 2 == 0 or radius == model.RADIUS_SATURATED:
            continue
        magnitude = (-pow(radius, -1, 1 << 15)) % (1 << 15)
        if magnitude == 0:
            continue
        # a positive track subtracts dx for sin >= 0 and dy for cos < 0
        sin_phi = magnitude if sign > 0 else -magnitude
        cos_phi = -magnitude if sign > 0 else magnitude
        x = rng.randint(-(1 << 19), (1 << 19) - 1)
        y = rng.randint(-(1 << 19), (1 << 19) - 1)
        tracks.append(model.pack_track(x, y, 0, cos_phi, sin_phi, 0, q_over_pt))
    # a scale with no odd radius, such as 32768, leaves a random event
    return tracks or random_event(rng)


def separation_edge_event(rng, settings):
    """Circles that touch, from outside (d2 = sum^2) and from inside
    (d2 = dif^2), and circles one unit past touching, the cases that the
    compare decides at its carry. Directions are zero, so each center is the
    track position over 8."""
    def radius_of(q_over_pt):
        probe = model.pack_track(0, 0, 0, 0, 0, 0, q_over_pt)
        return model.circle(model.unpack_track(probe), settings["FIELD_SCALE"])["radius"]

    def at(center_x, center_y, q_over_pt):
        return model.pack_track(8 * center_x, 8 * center_y, 0, 0, 0, 0, q_over_pt)

    limit = 1 << 16
    cut = settings["PAIR_CUT"]
    tracks = []
    for _ in range(3):
        positive_q = rng.randint(9000, 32767)
        radius_positive = radius_of(positive_q)
        base_x = rng.randint(-limit, -limit // 2)
        base_y = rng.randint(-limit, limit - 1)
        tracks.append(at(base_x, base_y, positive_q))
        for _ in range(4):
            negative_q = -rng.randint(9000, 32767)
            radius_negative = radius_of(negative_q)
            outside = radius_positive + radius_negative + cut
            inside = abs(radius_positive - radius_negative) - cut
            offsets = [(outside, 0), (outside + 1, 0)]
            if outside % 5 == 0:
                leg = outside // 5
                offsets += [(3 * leg, 4 * leg), (4 * leg + 1, 3 * leg)]
            if inside > 0:
                offsets += [(inside, 0), (inside - 1, 0)]
            for offset_x, offset_y in offsets:
                center_x = base_x + offset_x
                center_y = base_y + (offset_y if base_y < 0 else -offset_y)
                if center_x < limit and -limit <= center_y < limit:
                    tracks.append(at(center_x, center_y, negative_q))
    rng.shuffle(tracks)
    return tracks


def drop_saturation_event(rng, kind):
    """More than 63 drops of one kind, so the token count saturates."""
    cluster = (0, 0)
    if kind == "zero":
        tracks = [with_charge(random_track(rng, cluster, True), 0) for _ in range(70)]
        tracks += [random_track(rng, cluster, True) for _ in range(5)]
    else:
        tracks = [with_charge(random_track(rng, cluster, True), rng.randint(1, 32767))
                  for _ in range(256 + 70)]
    rng.shuffle(tracks)
    tracks[-1] = with_charge(tracks[-1], 0)
    return tracks


def random_settings(rng, settings):
    updated = dict(settings)
    if rng.random() < 0.15:
        updated["FIELD_SCALE"] = rng.choice([0, 1, 2, 32768, 65535])
    else:
        updated["FIELD_SCALE"] = rng.randint(1000, 30000)
    if rng.random() < 0.2:
        updated["PAIR_CUT"] = rng.choice([0, 1, 65535])
    else:
        updated["PAIR_CUT"] = rng.randint(0, 3000)
    return updated


# ============================================================================
# Expected writes and pushes
# ============================================================================

def expected_writes(transfers, event, bank_set):
    """Track and circle writes of one event in arrival order."""
    writes = []
    counts = {"positive": 0, "negative": 0}
    for word, _ in transfers:
        q_over_pt = model.unpack_track(word)["q_over_pt"]
        if q_over_pt == 0:
            continue
        charge = "positive" if q_over_pt > 0 else "negative"
        index = counts[charge]
        if index == model.BANK_DEPTH:
            continue
        entry = event[charge][index]
        assert entry["word"] == word
        bank = 2 * bank_set + (0 if charge == "positive" else 1)
        writes.append((bank, index, word, entry["circle_word"]))
        counts[charge] += 1
    return writes


def outcome_counts(event, cut, tally):
    for positive in event["positive"]:
        for negative in event["negative"]:
            first = positive["circle"]
            second = negative["circle"]
            if first["saturated"] or second["saturated"]:
                tally["saturated"] += 1
                continue
            dxc = first["center_x"] - second["center_x"]
            dyc = first["center_y"] - second["center_y"]
            d2 = dxc * dxc + dyc * dyc
            total = first["radius"] + second["radius"] + cut
            difference = abs(first["radius"] - second["radius"]) - cut
            if d2 > total * total:
                tally["apart"] += 1
            elif difference > 0 and d2 < difference * difference:
                tally["nested"] += 1
            elif d2 == total * total or (difference > 0 and d2 == difference * difference):
                tally["touching"] += 1
            else:
                tally["crossing"] += 1


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rng = random.Random(int(sys.argv[1]))
    events = int(sys.argv[2])
    folder = sys.argv[3]
    os.makedirs(folder, exist_ok=True)

    settings = model.reset_settings()
    stimulus = []
    event_settings = []
    writes = []
    summaries = []
    event_writes = []
    pushes = []
    stored = 0
    dropped = 0
    pairs = 0
    tally = {"saturated": 0, "apart": 0, "nested": 0, "touching": 0, "crossing": 0}

    for index in range(events):
        separation_edge = index % 20 == 9
        if index > 0 and (separation_edge or rng.random() < 0.3):
            settings = random_settings(rng, settings)
            if separation_edge:
                settings["FIELD_SCALE"] = 2048
                settings["PAIR_CUT"] = rng.randint(0, 2000)
            owners = [n for n, entry in enumerate(stimulus) if entry[3] == index - 1]
            raise_at = rng.choice(owners)
            gap, flags, word, owner = stimulus[raise_at]
            stimulus[raise_at] = (gap, flags | 2, word, owner)
        event_settings.append((settings["FIELD_SCALE"], settings["PAIR_CUT"]))
        if index % 20 == 3 and 0 < settings["FIELD_SCALE"]:
            tracks = remainder_edge_event(rng, settings)
        elif index % 20 == 5:
            tracks = drop_saturation_event(rng, "zero")
        elif index % 20 == 7:
            tracks = drop_saturation_event(rng, "overflow")
        elif separation_edge:
            tracks = separation_edge_event(rng, settings)
        else:
            tracks = random_event(rng)
        for n, word in enumerate(tracks):
            gap = 0 if rng.random() < 0.7 else rng.randint(1, 6)
            stimulus.append((gap, 1 if n == len(tracks) - 1 else 0, word, index))

        transfers = [(word, n == len(tracks) - 1) for n, word in enumerate(tracks)]
        event = model.load_event(transfers, settings)
        bank_set = index % 2
        writes += expected_writes(transfers, event, bank_set)
        event_writes.append(len(writes))
        stored += len(event["positive"]) + len(event["negative"])
        dropped += event["zero_drops"] + event["overflow_drops"]
        token = model.token_word(bank_set, event)
        summaries.append(token & 0x7FFFFFFF)
        for i, j in model.generate_pairs(event, settings):
            pushes.append(model.pair_word(bank_set, i, j))
            pairs += 1
        pushes.append(token)
        outcome_counts(event, settings["PAIR_CUT"], tally)

    def write(name, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    write("stimulus.hex", ["%02x%x%032x" % entry[:3] for entry in stimulus])
    write("settings.hex", ["%04x%04x" % entry for entry in event_settings])
    write("track_writes.hex", ["%x%02x%032x" % entry[:3] for entry in writes])
    write("circle_writes.hex", ["%x%02x%016x" % (bank, index, circle)
                                for bank, index, _, circle in writes])
    write("summaries.hex", ["%08x" % entry for entry in summaries])
    write("event_writes.hex", ["%08x" % entry for entry in event_writes])
    write("pushes.hex", ["%08x" % entry for entry in pushes])
    write("sizes.hex", ["%08x" % value for value in
                        (len(stimulus), events, len(writes), len(pushes), stored, dropped, pairs)])
    print("seed %s: %d events, %d tracks, %d stored, %d dropped, %d pairs; combinations "
          "%d saturated, %d crossing, %d touching, %d apart, %d nested"
          % (sys.argv[1], events, len(stimulus), stored, dropped, pairs, tally["saturated"],
             tally["crossing"], tally["touching"], tally["apart"], tally["nested"]))


if __name__ == "__main__":
    main()
