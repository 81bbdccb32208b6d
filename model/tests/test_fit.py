from lipari.fit import Word, decode_word, encode_word, fit, position, weight_address, weight_word
from lipari.slice import Candidate

ONES = weight_word([1, 0, 0, 0, 0, 0])


def test_rounding_to_the_nearest_eighth_with_halves_up():
    # One layer of weight 1 makes S equal to that layer's offset
    for total, eighths in ((-1, 0), (1, 1), (3, 2), (-3, -1), (0, 0), (-2, -1), (2, 1)):
        assert position(1, 10, (total, 0, 0, 0, 0, 0), ONES) == 8 * 50 + eighths


def test_weighted_sum():
    weights = weight_word([3, 2, 4, 1, 5, 1])
    offsets = (2, -1, 0, 1, -3, 5)
    total = 6 - 2 + 0 + 1 - 15 + 5
    assert position(2, 7, offsets, weights) == 8 * 87 + (total + 1) // 2


def test_clamping():
    big = weight_word([31] * 6)
    assert position(0, 0, (-5,) * 6, big) == 0
    assert position(0, 1, (-1, 0, 0, 0, 0, 0), weight_word([31, 0, 0, 0, 0, 0])) == 0
    assert position(3, 39, (5,) * 6, big) == 1279
    assert position(3, 39, (0,) * 6, big) == 1272
    assert position(3, 39, (1, 0, 0, 0, 0, 0), weight_word([31, 0, 0, 0, 0, 0])) == 1279


def test_spare_bits_and_non_hit_layers_do_not_matter():
    candidate = Candidate(5, 2, 0b000111, (1, -1, 2, 0, 0, 0))
    plain = fit(1, candidate, weight_word([5, 6, 5, 0, 0, 0]), True)
    noisy = fit(1, candidate, weight_word([5, 6, 5, 31, 17, 9], spare=3), True)
    assert plain == noisy


def test_candidate_word_fields():
    word = encode_word(Word(1, 5, 6, 0x3F, 1279, 159))
    assert word == (1 << 31) | (5 << 28) | (6 << 25) | (0x3F << 19) | (1279 << 8) | 159
    assert decode_word(word) == Word(1, 5, 6, 0x3F, 1279, 159)


def test_invalid_words_are_zero():
    candidate = Candidate(5, 2, 0b000111, (1, -1, 2, 0, 0, 0))
    assert fit(0, candidate, ONES, False) == 0
    assert fit(0, None, ONES, True) == 0


def test_weight_address():
    assert weight_address(5, 0b101011) == 0b101_101011
    assert weight_address(7, 0x3F) == 511
