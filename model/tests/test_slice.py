import random

from lipari.link import layers_from_hits
from lipari.slice import (Candidate, best_template, best_two, encode_candidate, ghost_filter, match,
                          partition_window, process_partition, template_window, window_to_bus)


def window_of(hits, partition=0):
    return partition_window(layers_from_hits(hits), partition)


def straight(strip):
    return [(layer, strip) for layer in range(6)]


def test_partition_window_overlap_and_chamber_edges():
    window = window_of([(0, 35), (1, 84), (2, 0)], partition=1)
    assert window[0] == 1 << 0
    assert window[1] == 1 << 49
    assert window[2] == 0
    assert window_of([(2, 0)], partition=0)[2] == 1 << 5
    assert window_of([(5, 159)], partition=3)[5] == 1 << 44
    assert window_to_bus(window_of([(4, 44)], 1)) == 1 << (50 * 4 + 9)


def test_straight_track_gives_template_zero_with_zero_offsets():
    window = window_of(straight(20))
    candidate = best_template(window, 20, 4, 0x3F, 6)
    assert candidate == Candidate(20, 0, 0x3F, (0, 0, 0, 0, 0, 0))


def test_nearest_offset_and_tie_to_the_lower_half_strip():
    window = window_of([(0, 18), (0, 22), (1, 19), (1, 21), (2, 21), (2, 19), (3, 20)])
    mask, offsets = match(window, 20, 0)
    assert mask == 0b1111
    assert offsets[:4] == (-2, -1, -1, 0)

    window = window_of([(5, 22), (5, 24)])
    assert match(window, 20, 1)[1][5] == 2
    window = window_of([(5, 22), (5, 24), (5, 23)])
    assert match(window, 20, 1)[1][5] == 3


def test_best_template_prefers_layers_then_lower_template():
    hits = [(0, 16), (1, 18), (2, 20), (3, 22), (4, 24), (5, 25)]
    window = window_of(hits)
    assert best_template(window, 20, 4, 0x3F, 6).template == 1
    assert best_template(window, 20, 4, 0x3D, 6).template == 3
    assert best_template(window, 20, 4, 0x00, 6) is None
    assert best_template(window, 20, 7, 0x3F, 6) is None


def test_min_layers_zero_means_one():
    window = window_of([(3, 20)])
    assert best_template(window, 20, 0, 0x3F, 6).mask == 0b1000
    assert best_template(window, 20, 2, 0x3F, 6) is None
    assert best_template(window, 32, 0, 0x3F, 6) is None


def test_hit_five_half_strips_above_the_key():
    window = window_of([(5, 25)])
    best, second = process_partition(window, 1, 0b10, 6)
    assert (best.key, best.template, best.offsets[5]) == (20, 1, 5)
    assert second is None


def test_ghost_filter_drops_within_two_but_not_three():
    six = Candidate(10, 0, 0x3F, (0,) * 6)
    keys = [None] * 40
    keys[10] = six
    keys[12] = Candidate(12, 0, 0x0F, (0,) * 6)
    keys[13] = Candidate(13, 0, 0x1F, (0,) * 6)
    survivors = ghost_filter(keys)
    assert [c.key for c in survivors] == [10, 13]


def test_dropped_key_still_drops_its_neighbours():
    keys = [None] * 40
    keys[10] = Candidate(10, 0, 0x3F, (0,) * 6)
    keys[12] = Candidate(12, 0, 0x1F, (0,) * 6)
    keys[14] = Candidate(14, 0, 0x0F, (0,) * 6)
    assert [c.key for c in ghost_filter(keys)] == [10]


def test_best_two_order():
    a = Candidate(30, 2, 0x3F, (0,) * 6)
    b = Candidate(5, 3, 0x3F, (0,) * 6)
    c = Candidate(1, 0, 0x1F, (0,) * 6)
    d = Candidate(20, 2, 0x3F, (0,) * 6)
    assert best_two([a, b, c, d]) == (d, a)
    assert best_two([c]) == (c, None)
    assert best_two([]) == (None, None)


def test_candidate_word():
    candidate = Candidate(39, 5, 0b101101, (-5, 5, -1, 0, 1, 2))
    word = encode_candidate(candidate)
    assert word >> 39 == 1
    assert (word >> 33) & 0x3F == 39
    assert (word >> 30) & 7 == 5
    assert (word >> 24) & 0x3F == 0b101101
    assert word & 0xFFFFFF == 0x210F5B
    assert encode_candidate(None) == 0


def test_two_tracks_in_one_partition():
    window = window_of(straight(40) + [(l, 60) for l in (0, 1, 2, 3, 5)], partition=1)
    best, second = process_partition(window, 4, 0x3F, 6)
    assert (best.key, best.layers) == (0, 6)
    assert (second.key, second.layers) == (19, 5)


def naive_partition(window, min_layers, enables, n_templates):
    keys = []
    for key in range(40):
        found = None
        for template in range(n_templates):
            if not (enables >> template) & 1:
                continue
            mask = 0
            offsets = [0] * 6
            for layer in range(6):
                low, high, centre = template_window(template, layer)
                hit = [o for o in range(low, high + 1) if (window[layer] >> (key + 5 + o)) & 1]
                if hit:
                    mask |= 1 << layer
                    offsets[layer] = min(hit, key=lambda o: (abs(o - centre), o))
            count = bin(mask).count("1")
            if count >= max(1, min_layers) and (found is None or count > found.layers):
                found = Candidate(key, template, mask, tuple(offsets))
        keys.append(found)
    alive = [c for c in keys if c is not None and not any(
        o is not None and 0 < abs(o.key - c.key) <= 2 and o.rank() < c.rank() for o in keys)]
    alive.sort(key=Candidate.rank)
    return tuple((alive + [None, None])[:2])


def test_partition_against_a_plain_implementation():
    rng = random.Random(7)
    for _ in range(300):
        window = tuple(rng.getrandbits(50) & rng.getrandbits(50) & rng.getrandbits(50) for _ in range(6))
        min_layers = rng.randrange(8)
        enables = rng.getrandbits(6)
        assert process_partition(window, min_layers, enables, 6) == \
            naive_partition(window, min_layers, enables, 6)
