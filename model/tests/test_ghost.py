from lipari.fit import Word, encode_word
from lipari.ghost import cancel


def word(layers, template, key, position):
    return encode_word(Word(1, template, layers, (1 << layers) - 1, position, key))


def test_cancel_at_the_distance_but_not_one_more():
    a = word(6, 0, 39, 316)
    b = word(5, 0, 41, 332)
    assert cancel([a, 0, b, 0, 0, 0, 0, 0], 16) == (a, 0)
    assert cancel([a, 0, b, 0, 0, 0, 0, 0], 15) == (a, b)


def test_cancelled_word_still_cancels():
    a = word(6, 0, 10, 80)
    b = word(5, 0, 12, 90)
    c = word(4, 0, 14, 100)
    assert cancel([a, b, c, 0, 0, 0, 0, 0], 10) == (a, 0)


def test_best_two_over_the_chamber():
    a = word(5, 3, 100, 800)
    b = word(6, 4, 150, 1200)
    c = word(5, 1, 20, 160)
    d = word(5, 1, 60, 480)
    assert cancel([c, 0, d, 0, a, 0, b, 0], 16) == (b, c)


def test_no_words():
    assert cancel([0] * 8, 255) == (0, 0)


def test_distance_zero_cancels_equal_positions_only():
    a = word(6, 0, 39, 316)
    b = word(6, 0, 40, 316)
    c = word(6, 0, 41, 317)
    assert cancel([a, b, c, 0, 0, 0, 0, 0], 0) == (a, c)
