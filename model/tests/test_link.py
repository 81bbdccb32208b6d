import random

from lipari.link import layers_from_hits, pack_crossing, pack_phase, unpack_phase


def test_bit_mapping():
    for link, j, strip in ((0, 0, 0), (0, 2, 31), (1, 1, 5), (4, 2, 31), (3, 0, 17)):
        layers = [0, 0, 0]
        layers[j] = 1 << (32 * link + strip)
        assert pack_phase(layers) == 1 << (96 * link + 32 * j + strip)


def test_phase_b_carries_layers_three_to_five():
    phase_a, phase_b = pack_crossing(layers_from_hits([(3, 40), (0, 7)]))
    assert phase_b == 1 << (96 * 1 + 8)
    assert phase_a == 1 << 7


def test_round_trip():
    rng = random.Random(1)
    for _ in range(20):
        layers = [rng.getrandbits(160) for _ in range(3)]
        assert unpack_phase(pack_phase(layers)) == layers
