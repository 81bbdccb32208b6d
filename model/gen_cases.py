#!/usr/bin/env python3
"""Writes the testbench's case files into tests/cases from the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lipari import regs
from lipari.buffer import ACCEPT, UNSURE, ReadoutQueue
from lipari.case import AXI_CYCLES, Case
from lipari.fit import decode_word, fit, weight_address, weight_word
from lipari.link import layers_from_hits
from lipari.params import HALF_STRIPS, LAYERS, READOUT_WORDS, n_templates
from lipari.slice import (best_template, best_two, ghost_filter, match, partition_window, process_partition,
                          process_slices, template_window)

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
RESET_CYCLES = 10
QUIET_CROSSINGS = 14


class Scenario:
    """One case laid out in crossings after the bc0 that starts the run."""

    def __init__(self, case, bc0):
        self.case = case
        self.rng = case.random
        self.queue = ReadoutQueue()
        self.rebase(bc0)
        case.pulse_bc0(bc0)

    def rebase(self, bc0):
        """Count crossings from a new phase A of crossing 0 on the pins."""
        self.bc0 = bc0

    def cycle(self, crossing):
        """Pin cycle of phase A of a crossing counted from the bc0."""
        return self.bc0 + 2 * crossing

    def crossing_at(self, cycle):
        return (cycle - self.bc0 + 1) // 2

    def hits(self, crossing, hits):
        self.case.put_hits(self.cycle(crossing), hits)

    def setting(self, address, value, crossing, quiet=QUIET_CROSSINGS):
        """A register write after a quiet gap. Returns the first crossing that may carry hits."""
        transaction = self.case.write(address, value, at=self.cycle(crossing + quiet))
        return self.crossing_at(transaction.start + transaction.length) + 2

    def read(self, address, crossing=None):
        at = None if crossing is None else self.cycle(crossing)
        return self.case.read(address, at=at)

    def l1a(self, crossings, counted=True):
        """L1As at those crossings whose queue decision is fixed. Returns [(crossing, decision)]."""
        placed = []
        for crossing in crossings:
            frame_cycle = self.cycle(crossing) + 2
            decision = self.queue.offer(frame_cycle) if counted else None
            if decision == UNSURE:
                continue
            if decision == ACCEPT:
                self.queue.add(frame_cycle, ())
            self.case.pulse_l1a(self.cycle(crossing))
            placed.append((crossing, decision))
        return placed

    def core_reset(self, cycle, length=4):
        self.case.reset(cycle, length, core=True, reg=False)
        self.queue = ReadoutQueue()

    def end(self, crossing):
        """End the run at a crossing, or later if the bus or the readout is still busy."""
        last = self.case.bus
        if self.queue.last is not None:
            last = max(last, self.queue.last.latest + READOUT_WORDS)
        self.case.extend(max(self.cycle(crossing), last + 20))


def track(key, template, offsets=None, skip=(), rng=None):
    """Hits of one track at a chamber key. Offsets default to random ones inside the window."""
    hits = []
    for layer in range(LAYERS):
        if layer in skip:
            continue
        if offsets is not None:
            offset = offsets[layer]
        else:
            low, high, _ = template_window(template, layer)
            offset = rng.randint(low, high)
        strip = key + offset
        if 0 <= strip < HALF_STRIPS:
            hits.append((layer, strip))
    return hits


def random_track(s, key=None, template=None, missing=0):
    rng = s.rng
    key = rng.randrange(HALF_STRIPS) if key is None else key
    template = rng.randrange(s.case.n_templates) if template is None else template
    skip = rng.sample(range(LAYERS), missing)
    return track(key, template, skip=skip, rng=rng)


def noise(s, count):
    return [(s.rng.randrange(LAYERS), s.rng.randrange(HALF_STRIPS)) for _ in range(count)]


STRAIGHT = (0, 0, 0, 0, 0, 0)


def build(name, limit, seed, settings, scenario, run=True):
    """Lay out a case, find the weight words that it looks up, and lay it out again with them."""
    templates = n_templates()
    needed = set()
    for _ in range(4):
        case = Case(name, 0, templates, seed)
        case.reset(0, RESET_CYCLES)
        case.bus = RESET_CYCLES
        for partition, address in sorted(needed):
            template, mask = address >> 6, address & 0x3F
            case.load_weight(partition, address, case.random_weight(template, mask))
        for address, value in settings:
            case.write(address, value)
        if run:
            case.write(regs.CTRL, 1)
        bc0 = case.bus + 2 * AXI_CYCLES
        bc0 += bc0 & 1
        info = scenario(Scenario(case, bc0)) or {}
        if case.cycles > limit:
            raise ValueError(f"{name}: needs {case.cycles} cycles, more than {limit}")
        results = case.simulate()
        lookups = set().union(*(result.lookups for result in results))
        if lookups <= needed:
            break
        needed |= lookups
    else:
        raise ValueError(f"{name}: weight words do not settle")
    cand, readout, axi = case.write_files(CASES, info)
    unknown = sum(1 for value in cand if value is None)
    valid = sum(1 for value in cand if value and value >> 31)
    drops = len(case.results[0].drops)
    print(f"{name}: {case.cycles} cycles, {len(case.transactions)} AXI, {len(needed)} weights, "
          f"{valid} valid words, {unknown} unchecked cycles, {len(readout) // 9} readouts, "
          f"{drops} dropped")
    return case


def read_back(s, addresses, crossing=None):
    for index, address in enumerate(addresses):
        s.read(address, crossing if index == 0 else None)


def counters(s, crossing=None):
    read_back(s, [regs.STATUS, regs.BC0_ERRORS, regs.L1A_ACCEPTED, regs.L1A_DROPPED], crossing)


# Sustained workload

def workload(s):
    crossings = 2000
    first = 4
    for crossing in range(first, first + crossings):
        hits = []
        for _ in range(s.rng.choice((1, 1, 2, 2, 3))):
            hits += random_track(s, missing=s.rng.choice((0, 0, 0, 1)))
        if s.rng.random() < 0.3:
            hits += noise(s, s.rng.randint(1, 4))
        s.hits(crossing, hits)

    candidates = [c for c in range(first + 110, first + crossings) if s.rng.random() < 1 / 16]
    placed = s.l1a(candidates)

    registers = [regs.ID, regs.CTRL, regs.LATENCY, regs.STRETCH, regs.TRIGGER, regs.GHOST,
                 regs.STATUS, regs.BC0_ERRORS, regs.CONFIG, regs.CROSSING]
    loaded = sorted(s.case.weights)
    crossing = first + 20
    while crossing < first + crossings - 20:
        pick = s.case.access_random
        if pick.random() < 0.5 and loaded:
            partition, address = pick.choice(loaded)
            s.read(regs.weight_address(partition, address), crossing)
        else:
            s.read(pick.choice(registers), crossing)
        crossing += pick.randint(8, 40)
    counters(s, first + crossings + 30)
    s.end(first + crossings + 60)
    return {"crossings": crossings,
            "hits_first_cycle": s.cycle(first) + 1,
            "hits_last_cycle": s.cycle(first + crossings - 1) + 1,
            "l1a_count": len(placed)}


# Partition boundaries and ghosts

def boundaries(s):
    rng = s.rng
    crossing = 2
    spacing = 5

    for boundary in (40, 80, 120):
        for key in range(boundary - 2, boundary + 3):
            s.hits(crossing, track(key, 0, STRAIGHT))
            crossing += spacing
            s.hits(crossing, random_track(s, key))
            crossing += spacing

    for key in (0, 1, 158, 159):
        for template in range(s.case.n_templates):
            s.hits(crossing, random_track(s, key, template))
            crossing += spacing

    s.hits(crossing, track(40, 0, STRAIGHT) + track(60, 0, STRAIGHT, skip=(4,)))
    crossing += spacing
    s.hits(crossing, track(45, 0, STRAIGHT) + track(48, 0, STRAIGHT))
    crossing += spacing
    s.hits(crossing, track(10, 2, rng=rng) + track(25, 3, rng=rng, skip=(0,)))
    crossing += spacing
    s.hits(crossing, track(100, 0, STRAIGHT) + track(102, 0, STRAIGHT) + track(104, 0, STRAIGHT, skip=(1,)))
    crossing += spacing

    for distance in (0, 8, 16, 255):
        crossing = s.setting(regs.GHOST, distance, crossing)
        for boundary in (40, 80, 120):
            s.hits(crossing, track(boundary - 1, 0, STRAIGHT) + track(boundary + 1, 0, STRAIGHT, skip=(5,)))
            crossing += spacing
            s.hits(crossing, track(boundary - 3, 1, rng=rng) + track(boundary + 2, 2, rng=rng))
            crossing += spacing
            s.hits(crossing, random_track(s, boundary - 1) + random_track(s, boundary + 1, missing=1))
            crossing += spacing

    for boundary in (40, 80, 120):
        pair = random_track(s, boundary - s.rng.randint(6, 9), missing=1) + \
            random_track(s, boundary + s.rng.randint(5, 9))
        words = fitted(s, pair)
        valid = [decode_word(word) for word in words or () if word]
        distance = abs(valid[0].position - valid[-1].position) if len(valid) == 2 else 100
        for setting in (distance, distance - 1):
            crossing = s.setting(regs.GHOST, min(255, setting), crossing)
            s.hits(crossing, pair)
            crossing += spacing

    # Full-scale weights push tracks at the chamber ends past the position limits.
    heavy = weight_word([31] * LAYERS)
    for partition, keys, sign in ((0, range(1, 4), -1), (3, range(36, 40), 1)):
        hits, address = clamped_track(s, partition, keys, sign)
        crossing = s.crossing_at(s.case.load_weight(partition, address, heavy).start) + 16
        for _ in range(3):
            s.hits(crossing, hits)
            crossing += spacing

    crossing = crowded(s, crossing, spacing)
    crossing = far_cancellations(s, crossing, spacing)
    s.end(crossing + 20)


# Hit sets of partition 3 in which two keys three apart in the upper half both survive and a
# third key is beaten by exactly these two
TWO_LEADERS = (
    ((0, 138), (2, 139), (5, 139), (1, 140), (3, 142), (4, 142), (2, 143), (5, 143), (1, 144),
     (0, 145), (4, 145)),
    ((0, 138), (1, 138), (4, 138), (0, 141), (2, 141), (2, 142), (3, 142), (3, 143), (1, 144),
     (5, 144), (4, 145), (5, 145), (5, 146)),
)


# Hits of partition 3 in which key 13 leads with template 3 at five layers over template 0 at
# four, and the layer 0 hit at +2 lies in the window of template 0 only
WINNER_MISSES_LAYER_0 = ((0, 135), (1, 132), (2, 132), (3, 132), (4, 138), (5, 138))


def mask_beyond_winner(window, n_templates):
    """Key 13 is in the partition's best two, its template beats template 0 by one layer, template 0
    has an even count and a mask bit that the winner lacks."""
    full = (1 << n_templates) - 1
    keys = [best_template(window, key, 4, full, n_templates) for key in range(40)]
    winner = keys[13]
    if winner is None or winner not in best_two(ghost_filter(keys)):
        return False
    mask, _ = match(window, 13, 0)
    count = bin(mask).count("1")
    return (winner.template != 0 and count % 2 == 0 and winner.layers == count + 1
            and mask & ~winner.mask != 0)


def clustered_tracks(s, partition):
    """Two to four tracks bunched near keys 12, 19 to 23 and 36 to 39 of a partition, most of
    them on the high edge of their windows so that the key below scores fewer layers."""
    rng = s.rng
    hits = []
    for _ in range(rng.choice((2, 3, 3, 4))):
        key = rng.choice((rng.randrange(40), rng.randrange(17, 25), rng.randrange(34, 40), rng.randrange(10, 15)))
        template = rng.randrange(s.case.n_templates)
        edge = rng.random() < 0.5
        for layer in range(LAYERS):
            if rng.random() < 0.15:
                continue
            low, high, _ = template_window(template, layer)
            offset = high if edge and rng.random() < 0.8 else rng.randint(low, high)
            if rng.random() < 0.1:
                offset = rng.randint(-5, 5)
            strip = 40 * partition + key + offset
            if 0 <= strip < HALF_STRIPS:
                hits.append((layer, strip))
    return hits


def crowded(s, crossing, spacing):
    """Crowded partitions read back by L1A, so that every partition's best and second are seen."""
    frames = []
    for _ in range(90):
        hits = []
        for partition in range(4):
            hits += clustered_tracks(s, partition)
        s.hits(crossing, hits)
        frames.append(crossing)
        crossing += spacing
    for hits in TWO_LEADERS:
        s.hits(crossing, list(hits))
        frames.append(crossing)
        crossing += spacing
    window = partition_window(layers_from_hits(WINNER_MISSES_LAYER_0), 3)
    assert mask_beyond_winner(window, s.case.n_templates)
    s.hits(crossing, list(WINNER_MISSES_LAYER_0))
    frames.append(crossing)
    crossing += spacing
    for layout in PAIR_ORDER_LAYOUTS:
        s.hits(crossing, chosen_layout(s, 1, *layout))
        frames.append(crossing)
        crossing += spacing
    for layout in ONE_LAYER_LAYOUTS:
        s.hits(crossing, chosen_layout(s, 3, *layout))
        frames.append(crossing)
        crossing += spacing

    # A straight track at key 17 leaves key 12 a two-layer displaced candidate.
    full = (1 << s.case.n_templates) - 1
    for min_layers in (2, 1):
        crossing = s.setting(regs.TRIGGER, min_layers | full << 8, crossing)
        for partition in range(4):
            s.hits(crossing, track(40 * partition + 17, 0, (1, 0, 1, 1, -1, 0)))
            frames.append(crossing)
            crossing += spacing

    # With template 3 off, a layer-0 hit five half-strips low is outside every enabled window at key 19.
    crossing = s.setting(regs.TRIGGER, 4 | 0x7 << 8, crossing)
    lone = track(59, 1, (-5, -2, 0, 2, 4, 5))
    best, second = process_slices(layers_from_hits(lone), 4, 0x7, s.case.n_templates)[1]
    assert best.key == 19 and best.template == 1 and not best.mask & 1
    s.hits(crossing, lone)
    frames.append(crossing)
    crossing += spacing
    # Template 1 can beat template 0 by a single layer only while template 3 is off.
    s.hits(crossing, chosen_layout(s, 3, (13,), one_layer_above_template_0(1, 0x7), 0x7))
    frames.append(crossing)
    crossing += spacing
    crossing = s.setting(regs.TRIGGER, 4 | full << 8, crossing)

    latency = regs.RegisterFile(s.case.n_templates).reset_values()[regs.LATENCY]
    s.l1a([frame + latency for frame in frames])
    return max(crossing, frames[-1] + latency + spacing)


def ranked(candidate):
    """The pair-order register's rank, layer count above the inverted template number."""
    return candidate.layers << 2 | (~candidate.template & 3)


def lower_key_beaten_by_dropped(keys, survivors, top, window):
    """Key 2 in the partition's best two and key 6 better than it but dropped."""
    low, high = keys[2], keys[6]
    return (low in survivors and high is not None and high not in survivors
            and high.rank() < low.rank() and low in top)


def upper_key_beaten_by_dropped(keys, survivors, top, window):
    """Key 23 in the partition's best two and key 39 better than it but dropped."""
    low, high = keys[23], keys[39]
    return (low in survivors and high is not None and high not in survivors
            and high.rank() < low.rank() and low in top)


def close_ranks_at_ends(keys, survivors, top, window):
    """Keys 29 and 39 are the best two and their order turns on bit 1 of the rank of key 39."""
    low, high = keys[29], keys[39]
    if low is None or high is None or {candidate.key for candidate in top if candidate} != {29, 39}:
        return False
    return (ranked(low) >= ranked(high)) != (ranked(low) >= ranked(high) ^ 2)


def third_behind_two_leaders(keys, survivors, top, window):
    """Keys 32 and 35 are the best two and key 22 is beaten by exactly these two."""
    upper = sorted((candidate for candidate in survivors if candidate.key >= 20), key=lambda c: c.rank())
    return [candidate.key for candidate in upper[:3]] in ([32, 35, 22], [35, 32, 22]) and \
        {candidate.key for candidate in top if candidate} == {32, 35}


def one_layer_above_template_0(winner, enables=0xF):
    """Key 13 leads the partition with this template at five layers over template 0 at four,
    and no other enabled template reaches five."""
    def condition(keys, survivors, top, window):
        counts = [bin(match(window, 13, template)[0]).count("1") if enables >> template & 1 else 0
                  for template in range(4)]
        return (counts[0] == 4 and counts[winner] == 5 and counts.count(5) == 1 and 6 not in counts
                and top[0] is not None and top[0].key == 13)
    condition.__name__ = f"one_layer_above_template_0({winner})"
    return condition


# Keys placed around the pair of the pair-order register that each layout exercises
PAIR_ORDER_LAYOUTS = (
    ((2, 6, 7, 8), lower_key_beaten_by_dropped),
    ((2, 6, 8), lower_key_beaten_by_dropped),
    ((23, 37, 39), upper_key_beaten_by_dropped),
    ((23, 38, 39), upper_key_beaten_by_dropped),
    ((29, 39), close_ranks_at_ends),
    ((29, 39), close_ranks_at_ends),
    ((22, 32, 35), third_behind_two_leaders),
    ((22, 32, 35), third_behind_two_leaders),
)

# Template 0 beaten by exactly one layer at key 13 of partition 3
ONE_LAYER_LAYOUTS = tuple(((13,), one_layer_above_template_0(winner)) for winner in (2, 3))


def chosen_layout(s, partition, keys, condition, enables=None, tries=20000):
    """Random tracks at these keys of a partition until the model's keys meet the condition."""
    rng = s.rng
    enables = (1 << s.case.n_templates) - 1 if enables is None else enables
    for _ in range(tries):
        hits = []
        for key in keys:
            template = rng.randrange(s.case.n_templates)
            skip = rng.sample(range(LAYERS), rng.choice((0, 0, 1, 2)))
            hits += track(40 * partition + key, template, skip=skip, rng=rng)
        window = partition_window(layers_from_hits(hits), partition)
        candidates = [best_template(window, key, 4, enables, s.case.n_templates) for key in range(40)]
        survivors = ghost_filter(candidates)
        if condition(candidates, survivors, best_two(survivors), window):
            return hits
    raise ValueError(f"no layout at keys {keys} meets {condition.__name__}")


def clamped_track(s, partition, keys, sign):
    """A track whose candidate in this partition leans outwards at one of these keys."""
    full = (1 << s.case.n_templates) - 1
    for _ in range(2000):
        key = 40 * partition + s.rng.choice(keys)
        hits = random_track(s, key)
        best = process_slices(layers_from_hits(hits), 4, full, s.case.n_templates)[partition][0]
        if best is None or best.key not in keys:
            continue
        if sign * sum(best.offsets) * 31 > 8 * min(best.key + 40 * partition, 159 - best.key - 40 * partition) + 8:
            return hits, weight_address(best.template, best.mask)
    raise ValueError("no track found beyond the position limit")


def fitted(s, hits):
    """The eight fitted words of an isolated crossing, or None while its weights are not known."""
    full = (1 << s.case.n_templates) - 1
    pairs = process_slices(layers_from_hits(hits), 4, full, s.case.n_templates)
    words = []
    for partition, pair in enumerate(pairs):
        for candidate in pair:
            if candidate is None:
                words.append(0)
                continue
            weight = s.case.weights.get((partition, weight_address(candidate.template, candidate.mask)))
            if weight is None:
                return None
            words.append(fit(partition, candidate, weight, True))
    return words


def chamber_best_two(values, distance, ignored=None):
    """ghost.cancel with the threat of one (weaker, stronger) word pair left out."""
    words = [decode_word(value) for value in values]
    kept = []
    for index, word in enumerate(words):
        if not word.valid:
            continue
        cancelled = any(
            other.valid and other.rank() < word.rank()
            and abs(other.position - word.position) <= distance
            and (index, number) != ignored
            for number, other in enumerate(words))
        if not cancelled:
            kept.append(index)
    kept.sort(key=lambda index: words[index].rank())
    chosen = [values[index] for index in kept[:2]] + [0, 0]
    return chosen[0], chosen[1]


def leaning_track(rng, key, offsets):
    """Hits of a track at a chamber key, each offset moved inwards by one in about one layer of four,
    and one layer left out in half of the tracks."""
    skip = rng.sample(range(LAYERS), rng.choice((0, 1)))
    hits = []
    for layer, offset in enumerate(offsets):
        if layer in skip:
            continue
        if rng.random() < 0.25:
            offset -= (offset > 0) - (offset < 0)
        if 0 <= key + offset < HALF_STRIPS:
            hits.append((layer, key + offset))
    return hits


def window_offsets(template, side):
    """Offsets at the low (-1) or high (+1) end of a template's windows, or random ones (0)."""
    def offsets(rng):
        edges = [template_window(template, layer)[:2] for layer in range(LAYERS)]
        if side:
            return [high if side > 0 else low for low, high in edges]
        return [rng.randint(low, high) for low, high in edges]
    return offsets


# Track draws for word pairs two partitions apart, as (weaker word, stronger word, tracks) with
# each track as (chamber keys, offset draws, lean). Word 2i is the best of partition i and word
# 2i + 1 its second. Layers whose offset has the sign of the lean get a weight of 31 and the
# others 0, and a lean of 0 gives random weights.
FAR_PAIRS = (
    (1, 4, ((range(34, 40), (window_offsets(3, 1), window_offsets(1, 1)), 1),
            (range(26, 36), tuple(window_offsets(t, 0) for t in range(4)), 0),
            (range(80, 86), (window_offsets(1, -1), window_offsets(3, -1)), -1))),
    (7, 3, ((range(66, 77), (window_offsets(0, 0),), 0),
            # template 3 at its high edges, layer 5 low in some tracks to keep template 1 off the key above
            (range(76, 80), (lambda rng: [1, 1, 1, 3, 5, rng.choice((0, 1, 4, 5))],), 1),
            # template 3 at its low edges, layer 2 high so that the key below misses it
            (range(119, 123), (lambda rng: [-5, -3, 1, -1, -1, -1],), -1),
            (range(124, 140), tuple(window_offsets(t, 0) for t in range(4)), 0))),
    (0, 5, ((range(34, 40), (window_offsets(1, 1), window_offsets(3, 1)), 1),
            (range(80, 85), tuple(window_offsets(t, 1) for t in range(4)), 1),
            (range(84, 91), (window_offsets(3, -1), window_offsets(1, -1)), -1))),
)


def far_layout(s, weaker, stronger, tracks, distance, tries=50000):
    """Tracks and full-scale weights that pull two words of partitions two apart within the ghost
    distance, such that cand_o changes when the stronger word does not cancel the weaker one."""
    rng = s.rng
    full = (1 << s.case.n_templates) - 1
    for _ in range(tries):
        hits = []
        leans = []
        for keys, makers, lean in tracks:
            key = rng.choice(keys)
            hits += leaning_track(rng, key, rng.choice(makers)(rng))
            leans.append((key, lean))
        pairs = process_slices(layers_from_hits(hits), 4, full, s.case.n_templates)
        weights = {}
        values = []
        for partition, pair in enumerate(pairs):
            for candidate in pair:
                if candidate is None:
                    values.append(0)
                    continue
                address = weight_address(candidate.template, candidate.mask)
                if (partition, address) not in weights:
                    here = 40 * partition + candidate.key
                    lean = min(leans, key=lambda item: abs(item[0] - here))[1]
                    weights[(partition, address)] = weight_word(
                        [31 if offset * lean > 0 else (rng.randrange(32) if lean == 0 else 0)
                         for offset in candidate.offsets])
                values.append(fit(partition, candidate, weights[(partition, address)], True))
        if chamber_best_two(values, distance) != chamber_best_two(values, distance, (weaker, stronger)):
            return hits, weights
    raise ValueError(f"no layout in which word {stronger} alone cancels word {weaker}")


def far_cancellations(s, crossing, spacing):
    """Words two partitions apart that cancel at the largest ghost distance."""
    distance = 255
    crossing = s.setting(regs.GHOST, distance, crossing)
    for weaker, stronger, tracks in FAR_PAIRS:
        for _ in range(2):
            hits, weights = far_layout(s, weaker, stronger, tracks, distance)
            at = s.cycle(crossing)
            for (partition, address), word in sorted(weights.items()):
                last = s.case.load_weight(partition, address, word, at)
                at = None
            crossing = s.crossing_at(last.start + last.length) + 2
            s.hits(crossing, hits)
            crossing += spacing
    return crossing


# Consecutive crossings and stretch windows

def back_to_back(s):
    crossing = 2
    for _ in range(150):
        hits = []
        for partition in range(4):
            if s.rng.random() < 0.7:
                base = 40 * partition + s.rng.randrange(40)
                hits += random_track(s, base)
                if s.rng.random() < 0.5:
                    hits += random_track(s, 40 * partition + s.rng.randrange(40), missing=1)
        s.hits(crossing, hits)
        crossing += 1
    s.l1a(range(104, 152, 2))

    for window in range(1, 9):
        crossing = s.setting(regs.STRETCH, window - 1, crossing + 8)
        for _ in range(3):
            key = s.rng.randrange(160)
            s.hits(crossing, random_track(s, key))
            s.hits(crossing + 1, random_track(s, s.rng.randrange(160)))
            s.hits(crossing + window // 2 + 1, random_track(s, key, missing=2))
            s.hits(crossing + window + 1, noise(s, 6))
            crossing += 2 * window + 4
    s.l1a(range(crossing + 2, crossing + 40, 3))
    s.end(crossing + 100)


# Templates, enables and the layer threshold

def distinct_track(s, template, enables, min_layers):
    """A six-layer track whose best candidate is this template."""
    full = (1 << s.case.n_templates) - 1
    for _ in range(500):
        key = s.rng.randrange(8, 152)
        hits = track(key, template, rng=s.rng)
        pairs = process_slices(layers_from_hits(hits), min_layers, enables & full, s.case.n_templates)
        best = [pair[0] for pair in pairs if pair[0] is not None]
        if best and min(best, key=lambda c: c.rank()).template == template:
            return hits
    raise ValueError(f"no track found for template {template}")


def templates(s):
    full = (1 << s.case.n_templates) - 1
    crossing = 2
    spacing = 5

    for template in range(s.case.n_templates):
        for _ in range(3):
            s.hits(crossing, distinct_track(s, template, full, 4))
            crossing += spacing

    for template in range(s.case.n_templates):
        crossing = s.setting(regs.TRIGGER, 4 | (1 << template) << 8, crossing)
        for other in range(s.case.n_templates):
            s.hits(crossing, random_track(s, template=other))
            crossing += spacing

    for enables in (0, full & ~1, full & ~(1 << (s.case.n_templates - 1)), full):
        crossing = s.setting(regs.TRIGGER, 4 | enables << 8, crossing)
        for other in range(s.case.n_templates):
            s.hits(crossing, random_track(s, template=other) + random_track(s, template=other, missing=2))
            crossing += spacing

    for min_layers in (0, 1, 6, 7, 5, 4):
        crossing = s.setting(regs.TRIGGER, min_layers | full << 8, crossing)
        for missing in range(6):
            s.hits(crossing, random_track(s, template=0, missing=missing))
            crossing += spacing

    # Displaced tracks that prompt templates would outrank run with the prompt ones off.
    points = match_points()
    open_points = set(points)
    crossing = s.setting(regs.STRETCH, 0, crossing)
    crossing = matching(s, crossing, 2400, full, open_points)
    displaced = full & 0xAA
    crossing = s.setting(regs.TRIGGER, 4 | displaced << 8, crossing)
    crossing = matching(s, crossing, 600, displaced, open_points)
    s.end(crossing + 20)
    return {"match_points": len(points), "match_points_seen": len(points) - len(open_points)}


# Every offset of every window at every key

SPAN = range(-5, 6)


def match_points():
    """(partition, key, class, layer, code): code is the hit nearest the class centre, or None."""
    points = set()
    for partition in range(4):
        for key in range(40):
            strips = [offset for offset in SPAN if 0 <= 40 * partition + key + offset < HALF_STRIPS]
            for displaced in (0, 1):
                for layer in range(LAYERS):
                    for code in strips + [None]:
                        points.add((partition, key, displaced, layer, code))
    return points


def nearest_code(bits, key, centre):
    for offset in sorted(SPAN, key=lambda o: (abs(o - centre), o)):
        if (bits >> (key + 5 + offset)) & 1:
            return offset
    return None


def points_of(partition, candidate, window):
    displaced = candidate.template % 2
    return {(partition, candidate.key, displaced, layer,
             nearest_code(window[layer], candidate.key, layer - 2 if displaced else 0))
            for layer in range(LAYERS)}


def aimed_track(s, partition, open_points, enables):
    """One track aimed at codes not seen yet. A layer has a hit in the window, a hit outside
    every window of the class, or none, and some hit layers an extra hit farther out."""
    rng = s.rng
    templates = s.case.n_templates
    key = rng.randrange(40)
    displaced = 1 if not enables & 0x55 else rng.randrange(2)
    widest = templates - 2 + displaced
    chamber_key = 40 * partition + key
    hits = []
    for layer in range(LAYERS):
        inside = set()
        for template in range(displaced, templates, 2):
            low, high, centre = template_window(template, layer)
            inside |= set(range(low, high + 1))
        low, high, centre = template_window(widest, layer)
        mode = rng.choices(("track", "outside", "empty"), (0.65, 0.25, 0.1))[0]
        if mode == "empty":
            continue
        offsets = range(low, high + 1) if mode == "track" else [o for o in SPAN if o not in inside]
        offsets = [o for o in offsets if 0 <= chamber_key + o < HALF_STRIPS]
        if not offsets:
            continue
        choices = [o for o in offsets if (partition, key, displaced, layer, o) in open_points]
        offset = rng.choice(choices or offsets)
        hits.append((layer, chamber_key + offset))
        if mode == "track" and rng.random() < 0.3:
            # a hit farther from the centre, or its mirror image, which ties and loses
            distance = abs(offset - centre)
            extra = rng.choice([centre + distance, centre - distance - 1, centre + distance + 1])
            hits.append((layer, chamber_key + max(-5, min(5, extra))))
    return [(layer, strip) for layer, strip in hits if 0 <= strip < HALF_STRIPS]


def matching(s, crossing, crossings, enables, open_points, proposals=12):
    """Crossings with one aimed track in each of two partitions, both on cand_o.

    Only the best of each partition is counted, and only when the two are the chamber's best
    two by quality, because the tracks are then too far apart to cancel. Returns the crossing
    after the last.
    """
    templates = s.case.n_templates
    for index in range(crossings):
        pair = (0, 2) if index % 2 == 0 else (1, 3)
        hits = []
        for partition in pair:
            best_hits, best_gain = [], -1
            for _ in range(proposals):
                proposal = aimed_track(s, partition, open_points, enables)
                window = partition_window(layers_from_hits(proposal), partition)
                candidate = process_partition(window, 4, enables, templates)[0]
                gain = len(points_of(partition, candidate, window) & open_points) if candidate else -1
                if gain > best_gain:
                    best_hits, best_gain = proposal, gain
            hits += best_hits
        layers = layers_from_hits(hits)
        slices = process_slices(layers, 4, enables, templates)
        ranked = sorted(((candidate.layers * -1, candidate.template, 40 * partition + candidate.key),
                         partition, candidate)
                        for partition, two in enumerate(slices) for candidate in two if candidate)
        if len(ranked) >= 2 and {ranked[0][1], ranked[1][1]} == set(pair) and \
                all(ranked[k][2] == slices[ranked[k][1]][0] for k in (0, 1)):
            for _, partition, candidate in ranked[:2]:
                open_points -= points_of(partition, candidate, partition_window(layers, partition))
        s.hits(crossing + index, hits)
    return crossing + crossings


# L1A queue at both latency limits

def busy_traffic(s, first, last, tracks=(1, 2)):
    for crossing in range(first, last):
        hits = []
        for _ in range(s.rng.choice(tracks)):
            hits += random_track(s)
        s.hits(crossing, hits)


def l1a_limits(s):
    busy_traffic(s, 2, 420)

    burst = s.l1a(range(240, 275))
    if not any(decision != ACCEPT for _, decision in burst):
        raise ValueError("l1a_limits: the first burst drops nothing")
    counters(s, 290)

    for value in (7, 213, 0, 255, 0x100 | 212):
        s.case.write(regs.LATENCY, value)
    s.read(regs.LATENCY)
    shorter = s.case.write(regs.LATENCY, 8)
    s.read(regs.LATENCY)

    first = s.crossing_at(shorter.start + shorter.length) + 2
    burst = s.l1a(range(first, first + 35))
    if not any(decision != ACCEPT for _, decision in burst):
        raise ValueError("l1a_limits: the second burst drops nothing")
    s.l1a([380, 396])
    counters(s, 400)
    s.case.write(regs.LATENCY, 212)
    s.l1a([410])
    s.end(440)


# Orbit wraps and unwritten frames

def orbit(s):
    orbit_length = 3564
    busy_traffic(s, 2, 40, (1,))
    wraps = (orbit_length, 2 * orbit_length)
    for wrap in wraps:
        s.case.pulse_bc0(s.cycle(wrap))
        busy_traffic(s, wrap - 230, wrap + 130, (1,))

    wanted = set(range(30, 2 * orbit_length + 120, 25))
    for wrap in wraps:
        wanted |= {wrap + offset for offset in (-2, -1, 0, 1, 2, 3, 10, 50, 98, 99, 100, 101, 102)}
    s.l1a(sorted(wanted))
    for wrap in wraps:
        counters(s, wrap + 110)

    reset_cycle = s.cycle(2 * orbit_length + 140) + 1
    s.core_reset(reset_cycle, 5)
    s.rebase(reset_cycle + 16)
    s.case.pulse_bc0(s.bc0)
    counters(s, 1)
    busy_traffic(s, 1, 12, (1,))
    s.l1a([1, 2, 5, 50, 98, 99, 100, 101, 102, 105, 110])
    counters(s, 120)
    s.end(140)


# bc0 checks, realignment and the start after a core reset

def bc0(s):
    for cycle in range(s.bc0 - 40, s.bc0 - 2, 3):
        s.case.put_hits(cycle, random_track(s))
    s.case.pulse_l1a(s.bc0 - 10)

    busy_traffic(s, 2, 20, (1,))
    s.l1a([10], counted=False)
    crossing = s.setting(regs.CTRL, 1, 20)
    busy_traffic(s, crossing, crossing + 15)
    counters(s, crossing + 25)

    realign = s.cycle(crossing + 40) + 1
    s.case.pulse_bc0(realign)
    s.rebase(realign)
    busy_traffic(s, 3, 20)
    s.l1a([5, 15])
    counters(s, 40)

    s.case.pulse_bc0(s.cycle(150))
    s.rebase(s.cycle(150))
    busy_traffic(s, 2, 20)
    s.l1a([4, 12])
    counters(s, 40)

    busy_traffic(s, 3530, 3590)
    s.l1a([3540, 3562, 3563, 3565, 3566, 3568])
    late = s.cycle(3569)
    s.case.pulse_bc0(late)
    s.rebase(late)
    s.l1a([0, 1, 3, 6, 20])
    counters(s, 40)

    for release_parity in (1, 0):
        start = s.cycle(60) + 1
        release = start + 4
        release += (release & 1) ^ release_parity
        s.core_reset(start, release - start)
        for cycle in range(release + 1, release + 30, 2):
            s.case.put_hits(cycle, random_track(s))
        s.case.pulse_l1a(release + 20)
        s.rebase(release + 33 + release_parity)
        s.case.pulse_bc0(s.bc0)
        counters(s, 1)
        busy_traffic(s, 2, 20)
        s.l1a([8])
        counters(s, 30)
    s.end(50)


# AXI collisions and refusals

def axi(s):
    full = (1 << s.case.n_templates) - 1
    hits = distinct_track(s, 2, full, 4)
    pairs = process_slices(layers_from_hits(hits), 4, full, s.case.n_templates)
    partition, best = next((i, pair[0]) for i, pair in enumerate(pairs) if pair[0] is not None)
    address = weight_address(best.template, best.mask)
    for crossing in range(2, 120):
        s.hits(crossing, hits)

    new = s.case.random_weight(best.template, best.mask)
    s.case.write(regs.weight_address(partition, address), new, at=s.cycle(40))
    s.case.write(regs.weight_address(partition, address), new ^ 0x3FF, strobe=0x3, at=s.cycle(70))
    s.case.write(regs.weight_address(partition, address), new ^ 0x7C00, strobe=0xE)
    s.read(regs.weight_address(partition, address))

    crossing = 130
    s.case.write_read(regs.GHOST, 0x24, at=s.cycle(crossing))
    s.read(regs.GHOST)
    s.case.write_read(regs.LATENCY, 50)
    s.read(regs.LATENCY)
    s.case.write_read(regs.weight_address(3, 511), 0x8765_4321)
    s.read(regs.weight_address(3, 511))

    for strobe in (0x0, 0x1, 0x3, 0x7, 0x8, 0xC):
        s.case.write(regs.weight_address(1, 7), 0xFFFF_FFFF, strobe=strobe)
    for target, value in ((0, 0), (0, 511), (1, 7), (2, 300), (3, 0)):
        s.case.write(regs.weight_address(target, value), 0x1234_5678 ^ (target << 20) ^ value)
    for target, value in ((0, 0), (0, 511), (1, 7), (2, 300), (3, 0)):
        s.read(regs.weight_address(target, value) | 0x2)

    for register in (regs.ID, regs.STATUS, regs.BC0_ERRORS, regs.L1A_ACCEPTED, regs.L1A_DROPPED,
                     regs.CROSSING, regs.CONFIG):
        s.case.write(register, 0xFFFF_FFFF)
        s.read(register)
    for unmapped in (0x0030, 0x003C, 0x1000, 0x1FFC, 0x4000, 0x8000, 0xFFFC):
        s.case.write(unmapped, 0xA5A5_A5A5)
        s.read(unmapped)

    s.case.write(regs.GHOST, 0x1234_5620, strobe=0x1)
    s.case.write(regs.GHOST, 0x0000_FF00, strobe=0x2)
    s.read(regs.GHOST)
    s.case.write(regs.LATENCY, 0x0000_0007, strobe=0x2)
    s.case.write(regs.LATENCY, 0x0000_0050, strobe=0x0)
    s.case.write(regs.LATENCY, 0x0000_0007, strobe=0x1)
    s.read(regs.LATENCY)
    s.case.write(regs.TRIGGER, 0xFFFF_FFFF, strobe=0x2)
    s.read(regs.TRIGGER)
    read_back(s, [regs.ID | 0x1, regs.CTRL | 0x3, regs.STRETCH, regs.CONFIG])

    crossing = s.crossing_at(s.case.bus) + 4
    for partition in range(4):
        crossing = same_word_collision(s, partition, crossing)
    s.end(crossing + 30)


def twin_tracks(s, partition):
    """Two tracks of one partition whose best and second look up the same weight word."""
    full = (1 << s.case.n_templates) - 1
    for _ in range(1000):
        template = s.rng.randrange(s.case.n_templates)
        first = 40 * partition + s.rng.randint(8, 14)
        second = 40 * partition + s.rng.randint(24, 31)
        hits = track(first, template, rng=s.rng) + track(second, template, rng=s.rng)
        pairs = process_slices(layers_from_hits(hits), 4, full, s.case.n_templates)
        best, runner = pairs[partition]
        others = [pair for index, pair in enumerate(pairs) if index != partition]
        if best is None or runner is None or any(c is not None for pair in others for c in pair):
            continue
        address = weight_address(best.template, best.mask)
        if address == weight_address(runner.template, runner.mask):
            return hits, address
    raise ValueError(f"no track pair found for partition {partition}")


def same_word_collision(s, partition, crossing):
    """Rewrite a weight word with its own value while both candidates look it up in every cycle.

    The lookup and the write meet at the SRAM in the cycle of the write, where only the bypass
    gives the right word. A read of the word during the lookups follows a write of another
    word, so read data taken for written data shows.
    """
    hits, address = twin_tracks(s, partition)
    for offset in range(50):
        s.hits(crossing + offset, hits)
    word = s.case.weights.get((partition, address), 0)
    s.case.write(regs.weight_address(partition, address), word, at=s.cycle(crossing + 12))
    s.case.write(regs.weight_address(partition, 0), word ^ 0x3FFF_FFFF)
    s.read(regs.weight_address(partition, address))
    s.read(regs.weight_address(partition, 0))
    return crossing + 60


# Resets alone, together and during weight accesses

def resets(s):
    loaded = sorted(s.case.weights) or [(2, 480)]
    restore = [(regs.LATENCY, 20), (regs.STRETCH, 1), (regs.GHOST, 12)]
    busy_traffic(s, 2, 110)
    s.l1a([40, 60])

    start = s.cycle(100)
    s.case.reset(start, 6, core=False, reg=True)
    s.case.bus = start + 6
    read_back(s, [regs.CTRL, regs.LATENCY, regs.STRETCH, regs.TRIGGER, regs.GHOST])
    for address, value in restore:
        s.case.write(address, value)
    s.case.write(regs.CTRL, 1)
    crossing = s.crossing_at(s.case.bus)
    busy_traffic(s, crossing, crossing + 40)
    crossing += 40

    for core_length, reg_length, stagger in ((4, 0, 0), (20, 0, 0), (0, 6, 0), (4, 6, 0), (4, 6, 3), (9, 10, 5)):
        start = s.cycle(crossing + 4) + (stagger & 1)
        if reg_length:
            s.case.reset(start - stagger, reg_length, core=False, reg=True)
        if core_length:
            s.core_reset(start, core_length)
        end = max(start + core_length, start - stagger + reg_length)
        end += end & 1
        if core_length >= 20 and not reg_length:
            s.case.read(regs.STATUS, at=start + 6)
            s.read(regs.LATENCY)
        s.case.bus = max(s.case.bus, end)
        s.read(regs.STATUS if reg_length else regs.LATENCY)
        if core_length:
            partition, address = s.case.access_random.choice(loaded)
            s.read(regs.weight_address(partition, address))
        if reg_length:
            for address, value in restore:
                s.case.write(address, value)
            s.case.write(regs.CTRL, 1)
        if core_length:
            s.rebase(s.case.bus + 4)
            s.case.pulse_bc0(s.bc0)
            crossing = 2
        else:
            crossing = s.crossing_at(s.case.bus) + 1
        busy_traffic(s, crossing, crossing + 30)
        s.l1a([crossing + 25])
        crossing += 50
        busy_traffic(s, crossing - 10, crossing)

    spare = [(1, 500 + k) for k in range(12)]
    for partition, address in spare:
        s.case.write(regs.weight_address(partition, address), 0x0101_0101 * (address & 0xF))

    # weight write held off by a long core reset
    target = regs.weight_address(1, 499)
    begin = s.case.bus + 4
    s.core_reset(begin, 24)
    s.case.write(target, 0x4B1D_0F00, at=begin + 10)
    s.read(target)

    for kind in ("W", "R"):
        for k, (partition, address) in enumerate(spare):
            target = regs.weight_address(partition, address)
            begin = s.case.bus + 4
            s.core_reset(begin + k, 4)
            if kind == "W":
                s.case.write(target, 0x5A00_0000 | k, at=begin)
            else:
                s.case.read(target, at=begin)
            s.read(target)
            s.read(regs.weight_address(*spare[(k + 1) % len(spare)]))
            s.case.write(target, 0x0101_0101 * (address & 0xF))
            s.read(target)

    s.rebase(s.case.bus + 6)
    s.case.pulse_bc0(s.bc0)
    busy_traffic(s, 2, 40)
    for partition, address in loaded:
        s.read(regs.weight_address(partition, address))
    counters(s)
    test_mode(s, loaded, restore)
    s.end(s.crossing_at(s.case.bus) + 20)


def test_mode(s, loaded, restore):
    """Both resets in test mode, where the pins skip the synchronizers."""
    first = s.case.bus + 8
    crossing = s.crossing_at(first) + 2
    busy_traffic(s, crossing, crossing + 40)
    s.l1a([crossing + 5])

    # A core reset cuts the words in flight on cand_o at the next edge, and a
    # bc0 right after the release is seen only when the reset ends at once.
    start = s.cycle(crossing + 30) + 1
    s.core_reset(start, 4)
    release = start + 4
    s.case.bus = release + (release & 1)
    s.read(regs.STATUS)
    partition, address = s.case.access_random.choice(loaded)
    s.read(regs.weight_address(partition, address))
    s.rebase(release + 1)
    s.case.pulse_bc0(s.bc0)
    busy_traffic(s, 1, 60)
    s.l1a([12])

    # register reset in mid-traffic
    start = s.cycle(40)
    s.case.reset(start, 6, core=False, reg=True)
    s.case.bus = start + 6
    read_back(s, [regs.CTRL, regs.GHOST])
    for address, value in restore:
        s.case.write(address, value)
    s.case.write(regs.CTRL, 1)
    crossing = s.crossing_at(s.case.bus) + 1
    busy_traffic(s, crossing, crossing + 20)
    s.l1a([crossing + 10])
    counters(s, crossing + 30)
    s.case.set_test_mode(first, s.cycle(crossing + 40))
    s.end(crossing + 50)


# Run cleared and set again

def run_toggle(s):
    busy_traffic(s, 2, 480)
    s.l1a([40, 120, 200, 260])
    clear = s.case.write(regs.CTRL, 0, at=s.cycle(300))
    s.l1a([310, 320, 330], counted=False)
    s.case.write(regs.CTRL, 1, at=s.cycle(350))
    counters(s, 360)
    s.l1a([375, 392, 410, 425, 440, 470, 476])
    counters(s, 480)
    s.end(500)
    return {"run_cleared_cycle": clear.start}


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    stretch_one = [(regs.STRETCH, 0)]
    build("workload", 9000, 1, [], workload)
    build("boundaries", 5500, 2, [], boundaries)
    build("back_to_back", 4500, 3, stretch_one, back_to_back)
    build("templates", 14000, 4, [], templates)
    build("l1a_limits", 2500, 5, [(regs.LATENCY, 212)], l1a_limits)
    build("orbit", 17000, 6, [], orbit)
    build("bc0", 9500, 7, [], bc0, run=False)
    build("axi", 2500, 8, stretch_one, axi)
    build("resets", 7000, 9, [(regs.LATENCY, 20), (regs.STRETCH, 1), (regs.GHOST, 12)], resets)
    build("run_toggle", 2500, 10, [], run_toggle)


if __name__ == "__main__":
    main()
