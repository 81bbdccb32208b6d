"""Hit stretcher: a 3-bit retriggerable counter per layer and half-strip."""

from .params import HALF_STRIPS, LAYERS

ALL = (1 << HALF_STRIPS) - 1


class Stretcher:
    """Counters kept as three bit planes per layer so that a frame is a few integer operations."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.planes = [[0, 0, 0] for _ in range(LAYERS)]

    def frame(self, layers, window):
        """Stretched frame for this crossing's hits, then the end-of-frame counter update."""
        load = window - 1
        stretched = []
        for layer, hits in enumerate(layers):
            b0, b1, b2 = self.planes[layer]
            busy = b0 | b1 | b2
            stretched.append(hits | busy)

            count_down = busy & ~hits & ALL
            borrow0 = count_down & ~b0
            n0 = b0 ^ count_down
            n1 = b1 ^ borrow0
            borrow1 = borrow0 & ~b1
            n2 = b2 ^ borrow1

            n0 = (n0 & ~hits) | (hits if load & 1 else 0)
            n1 = (n1 & ~hits) | (hits if load & 2 else 0)
            n2 = (n2 & ~hits) | (hits if load & 4 else 0)
            self.planes[layer] = [n0 & ALL, n1 & ALL, n2 & ALL]
        return stretched

    def count(self, layer, strip):
        b0, b1, b2 = self.planes[layer]
        return ((b0 >> strip) & 1) | (((b1 >> strip) & 1) << 1) | (((b2 >> strip) & 1) << 2)
