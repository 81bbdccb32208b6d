"""Position fit and the 32-bit candidate word."""

from typing import NamedTuple

from .params import KEYS, LAYERS, POSITION_MAX


class Word(NamedTuple):
    valid: int
    template: int
    layers: int
    mask: int
    position: int
    key: int

    def rank(self):
        return (-self.layers, self.template, self.key)


def weight_address(template, mask):
    return (template << 6) | mask


def weights_of(word):
    return [(word >> (5 * layer)) & 0x1F for layer in range(LAYERS)]


def weight_word(weights, spare=0):
    word = (spare & 0x3) << 30
    for layer, weight in enumerate(weights):
        word |= (weight & 0x1F) << (5 * layer)
    return word


def weighted_sum(offsets, weight):
    return sum(w * o for w, o in zip(weights_of(weight), offsets))


def position(partition, key, offsets, weight):
    """Fitted position in eighths of a half-strip."""
    chamber_key = KEYS * partition + key
    total = weighted_sum(offsets, weight)
    value = 8 * chamber_key + (total + 1) // 2
    return min(max(value, 0), POSITION_MAX)


def encode_word(word):
    if not word.valid:
        return 0
    value = 1 << 31
    value |= word.template << 28
    value |= word.layers << 25
    value |= word.mask << 19
    value |= word.position << 8
    value |= word.key
    return value


def decode_word(value):
    return Word((value >> 31) & 1, (value >> 28) & 7, (value >> 25) & 7,
                (value >> 19) & 0x3F, (value >> 8) & 0x7FF, value & 0xFF)


def fit(partition, candidate, weight, run_active):
    """32-bit candidate word of one partition candidate (0 when invalid)."""
    if candidate is None or not run_active:
        return 0
    return encode_word(Word(1, candidate.template, candidate.layers, candidate.mask,
                            position(partition, candidate.key, candidate.offsets, weight),
                            KEYS * partition + candidate.key))
