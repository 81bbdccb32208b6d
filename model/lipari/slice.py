"""Partition data path: template match, best template, ghost filter and best two."""

from functools import lru_cache
from typing import NamedTuple

from .params import KEYS, LAYERS, MARGIN, PARTITIONS, WINDOW

WINDOW_MASK = (1 << WINDOW) - 1


class Candidate(NamedTuple):
    key: int
    template: int
    mask: int
    offsets: tuple

    @property
    def layers(self):
        return bin(self.mask).count("1")

    def rank(self):
        """Sort key of the quality order, smaller is better."""
        return (-self.layers, self.template, self.key)


@lru_cache(maxsize=None)
def template_window(template, layer):
    """(lowest offset, highest offset, centre) of a template's window on one layer."""
    width = template // 2
    displaced = template % 2
    d = layer - 2
    half = min(5, 1 + ((width + 1) * abs(d)) // 2)
    centre = d if displaced else 0
    return max(-MARGIN, centre - half), min(MARGIN, centre + half), centre


@lru_cache(maxsize=None)
def search_order(template, layer):
    """Offsets of a window, nearest the centre first and the lower one first on a tie."""
    low, high, centre = template_window(template, layer)
    return tuple(sorted(range(low, high + 1), key=lambda o: (abs(o - centre), o)))


def partition_window(layers, partition):
    """Six 50-bit words: bit k is half-strip 40 i - 5 + k of the stretched frame."""
    return tuple(((layer << MARGIN) >> (KEYS * partition)) & WINDOW_MASK for layer in layers)


def window_to_bus(window):
    """The partition's 300-bit hits_i."""
    return sum(bits << (WINDOW * layer) for layer, bits in enumerate(window))


def match(window, key, template):
    """(layer mask, offsets) of one template at one key."""
    position = key + MARGIN
    mask = 0
    offsets = [0] * LAYERS
    for layer in range(LAYERS):
        bits = window[layer]
        for offset in search_order(template, layer):
            if (bits >> (position + offset)) & 1:
                mask |= 1 << layer
                offsets[layer] = offset
                break
    return mask, tuple(offsets)


def best_template(window, key, min_layers, enables, n_templates):
    """The key's best qualifying template as a Candidate, or None."""
    threshold = max(1, min_layers)
    best = None
    for template in range(n_templates):
        if not (enables >> template) & 1:
            continue
        mask, offsets = match(window, key, template)
        count = bin(mask).count("1")
        if count < threshold:
            continue
        if best is None or count > best.layers:
            best = Candidate(key, template, mask, offsets)
    return best


def ghost_filter(keys):
    """Keys left after dropping those with a better valid key within two half-strips."""
    survivors = []
    for j, candidate in enumerate(keys):
        if candidate is None:
            continue
        dropped = False
        for m in range(max(0, j - 2), min(KEYS, j + 3)):
            other = keys[m]
            if m != j and other is not None and other.rank() < candidate.rank():
                dropped = True
                break
        if not dropped:
            survivors.append(candidate)
    return survivors


def best_two(survivors):
    ranked = sorted(survivors, key=Candidate.rank)
    ranked += [None, None]
    return ranked[0], ranked[1]


def encode_candidate(candidate):
    """The 40-bit word on the partition's cand_o."""
    if candidate is None:
        return 0
    word = 1 << 39
    word |= candidate.key << 33
    word |= candidate.template << 30
    word |= candidate.mask << 24
    for layer, offset in enumerate(candidate.offsets):
        word |= (offset & 0xF) << (4 * layer)
    return word


def active_keys(window):
    """Keys with any hit within five half-strips on some layer."""
    union = 0
    for bits in window:
        union |= bits
    keys = []
    for key in range(KEYS):
        if (union >> key) & 0x7FF:
            keys.append(key)
    return keys


@lru_cache(maxsize=1 << 16)
def process_partition(window, min_layers, enables, n_templates):
    """Best and second Candidate of one partition for one stretched window."""
    keys = [None] * KEYS
    for key in active_keys(window):
        keys[key] = best_template(window, key, min_layers, enables, n_templates)
    return best_two(ghost_filter(keys))


def process_slices(layers, min_layers, enables, n_templates):
    """[(best, second)] for the four partitions."""
    return [process_partition(partition_window(layers, i), min_layers, enables, n_templates)
            for i in range(PARTITIONS)]
