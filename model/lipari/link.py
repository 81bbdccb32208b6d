"""Link format: six layers of 160 half-strips onto hits_i in two phases."""

from .params import HALF_STRIPS, LINKS

LINK_BITS = 96
STRIPS_PER_LINK = 32


def pack_phase(layers):
    """hits_i for one phase from three 160-bit layer words (phase A: layers 0 to 2)."""
    word = 0
    for link in range(LINKS):
        for j, layer in enumerate(layers):
            strips = (layer >> (STRIPS_PER_LINK * link)) & 0xFFFFFFFF
            word |= strips << (LINK_BITS * link + STRIPS_PER_LINK * j)
    return word


def unpack_phase(word):
    """Three 160-bit layer words from hits_i of one phase."""
    layers = [0, 0, 0]
    for link in range(LINKS):
        for j in range(3):
            strips = (word >> (LINK_BITS * link + STRIPS_PER_LINK * j)) & 0xFFFFFFFF
            layers[j] |= strips << (STRIPS_PER_LINK * link)
    return layers


def pack_crossing(layers):
    """(phase A word, phase B word) for six layer words."""
    return pack_phase(layers[0:3]), pack_phase(layers[3:6])


def layers_from_hits(hits):
    """Six 160-bit layer words from a list of (layer, half_strip) pairs."""
    layers = [0] * 6
    for layer, strip in hits:
        if 0 <= strip < HALF_STRIPS:
            layers[layer] |= 1 << strip
    return layers
