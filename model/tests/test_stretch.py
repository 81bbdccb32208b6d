import random

from lipari.stretch import Stretcher


def shown(window, crossings, hit_crossings):
    stretcher = Stretcher()
    seen = []
    for crossing in range(crossings):
        layers = [1 if crossing in hit_crossings else 0] + [0] * 5
        seen.append(stretcher.frame(layers, window)[0] & 1)
    return seen


def test_isolated_hit_shows_for_the_window():
    for window in range(1, 9):
        expected = [1 if 2 <= c <= 2 + window - 1 else 0 for c in range(14)]
        assert shown(window, 14, {2}) == expected


def test_new_hit_restarts_the_window():
    assert shown(3, 10, {1, 3}) == [0, 1, 1, 1, 1, 1, 0, 0, 0, 0]


def test_bit_planes_against_plain_counters():
    rng = random.Random(3)
    stretcher = Stretcher()
    counts = [[0] * 160 for _ in range(6)]
    for _ in range(200):
        window = rng.randint(1, 8)
        layers = [rng.getrandbits(160) & rng.getrandbits(160) & rng.getrandbits(160) for _ in range(6)]
        expected = []
        for layer in range(6):
            bits = 0
            for strip in range(160):
                hit = (layers[layer] >> strip) & 1
                if hit or counts[layer][strip]:
                    bits |= 1 << strip
                counts[layer][strip] = window - 1 if hit else max(0, counts[layer][strip] - 1)
            expected.append(bits)
        assert stretcher.frame(layers, window) == expected
