"""L1A queue and readout timing bounds."""

from typing import NamedTuple

from .params import ORBIT, QUEUE_DEPTH, READOUT_WORDS, SLOTS

# Header on the pins between these many cycles after the frame of its L1A
HEADER_EARLIEST = 1
HEADER_LATEST = 6

ACCEPT = "accept"
DROP = "drop"
UNSURE = "unsure"


class Request(NamedTuple):
    frame_cycle: int
    earliest: int
    latest: int
    words: tuple


def header(number, slot, crossing):
    return (0xA << 28) | ((number & 0xFF) << 20) | ((slot % SLOTS) << 12) | (crossing % ORBIT)


class ReadoutQueue:
    """Requests with the earliest and latest cycle of their header.

    A request is in the queue up to and including the cycle of its last word. Its header cycle
    is only bounded, so we count requests that are surely and possibly queued, and an L1A is
    only decided when both counts agree.
    """

    def __init__(self):
        self.requests = []
        self.last = None

    def surely(self, n):
        return sum(1 for r in self.requests if r.frame_cycle <= n <= r.earliest + READOUT_WORDS - 1)

    def possibly(self, n):
        return sum(1 for r in self.requests if r.frame_cycle <= n <= r.latest + READOUT_WORDS - 1)

    def offer(self, n):
        self.requests = [r for r in self.requests if r.latest + READOUT_WORDS >= n]
        if self.surely(n) >= QUEUE_DEPTH:
            return DROP
        if self.possibly(n) >= QUEUE_DEPTH:
            return UNSURE
        return ACCEPT

    def add(self, n, words):
        earliest = n + HEADER_EARLIEST
        latest = n + HEADER_LATEST
        if self.last is not None:
            earliest = max(earliest, self.last.earliest + READOUT_WORDS)
            latest = max(latest, self.last.latest + READOUT_WORDS)
        request = Request(n, earliest, latest, tuple(words))
        self.requests.append(request)
        self.last = request
        return request

    def busy_at(self, n):
        """Requests whose words may still be on the pins in cycle n."""
        return [r for r in self.requests if r.latest + READOUT_WORDS - 1 >= n]
