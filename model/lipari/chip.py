"""Cycle-level model of lipari_clct: pins in, cand_o and readout requests out.

Cycle n is the core cycle between rising edges n and n + 1. The input register holds in
cycle n what was on the pins in cycle n - 1, and a frame is the phase B cycle of that
register. Register settings and weight writes come in as timed events, because their exact
cycle in the core is set by the AXI handshake, which the generator brackets.
"""

from collections import defaultdict
from typing import NamedTuple

from .buffer import ACCEPT, DROP, ReadoutQueue, header
from .fit import fit, weight_address
from .ghost import cancel
from .link import unpack_phase
from .params import COUNTER_MAX, PARTITIONS, SLOTS, WEIGHT_WORDS
from .slice import process_slices
from .stretch import Stretcher
from .timing import PHASE_A, BxTiming

# Pipeline, in cycles after the frame cycle
LOOKUP = 8
FIT = 10
BUFFER_WRITE = 12
CANCEL = 13
OUTPUT = 15


class Pins(NamedTuple):
    hits: int = 0
    l1a: int = 0
    bc0: int = 0
    core_rst_n: int = 1
    reg_rst_n: int = 1
    test_mode: int = 0


class Status(NamedTuple):
    phase_known: int
    run_active: int
    in_reset: int
    occupancy_min: int
    occupancy_max: int
    crossing: int
    bc0_errors: int
    accepted: int
    dropped: int


class Chip:
    def __init__(self, n_templates, config, core_reset_delay=3):
        self.n_templates = n_templates
        self.config = dict(config)
        self.core_reset_delay = core_reset_delay
        self.weights = [[None] * WEIGHT_WORDS for _ in range(PARTITIONS)]
        self.timing = BxTiming()
        self.stretcher = Stretcher()
        self.clear_core()

    def clear_core(self):
        self.timing.reset()
        self.stretcher.clear()
        self.events = defaultdict(list)
        self.hold = 0
        self.frame_number = 0
        self.queue = ReadoutQueue()
        self.l1a_number = 0
        self.accepted = 0
        self.dropped = 0
        self.buffer = {}

    def run_active(self):
        return int(self.timing.phase_known and self.config["run"])

    def run(self, pins, config_events=None, weight_events=None):
        """Simulate len(pins) cycles and return the Result."""
        config_events = config_events or {}
        weight_events = weight_events or {}
        cycles = len(pins)
        result = Result(cycles)
        register = Pins()
        previous_reset = True

        for n in range(cycles):
            for config in config_events.get(n, ()):
                self.config = dict(config)
            for partition, address, word in weight_events.get(n, ()):
                self.weights[partition][address] = word

            # In test mode the pin bypasses the synchronizer and acts at the next edge.
            delay = 1 if n >= 1 and pins[n - 1].test_mode else self.core_reset_delay
            source = n - delay
            in_reset = source < 0 or not pins[source].core_rst_n
            if in_reset:
                self.reset_cycle(n, result)
                previous_reset = True
                result.status.append(self.status(n, True))
                continue

            register = Pins() if previous_reset else pins[n - 1]
            previous_reset = False

            frame = self.timing.step(register.bc0)
            if self.timing.phase_known and self.timing.phase == PHASE_A:
                self.hold = register.hits
            if frame:
                self.frame(n, register, result)

            for action in self.events.pop(n, ()):
                action()
            result.status.append(self.status(n, False))
        return result

    def reset_cycle(self, n, result):
        for request in self.queue.busy_at(n):
            result.cut.append((n, request))
        self.clear_core()

    def status(self, n, in_reset):
        return Status(int(self.timing.phase_known), self.run_active(), int(in_reset),
                      self.queue.surely(n), self.queue.possibly(n), self.timing.crossing,
                      self.timing.errors, self.accepted, self.dropped)

    # Frame data path

    def frame(self, n, register, result):
        layers = unpack_phase(self.hold) + unpack_phase(register.hits)
        stretched = self.stretcher.frame(layers, self.config["window"])
        slices = process_slices(stretched, self.config["min_layers"], self.config["enables"],
                                self.n_templates)
        number = self.frame_number
        crossing = self.timing.crossing
        self.frame_number += 1
        result.frames.append((n, number, crossing))

        for partition, pair in enumerate(slices):
            for candidate in pair:
                if candidate is not None:
                    result.lookups.add((partition, weight_address(candidate.template, candidate.mask)))

        words = [0] * 8
        weights = [0] * 8

        def lookup(index):
            for partition in range(PARTITIONS):
                candidate = slices[partition][index]
                if candidate is not None:
                    weights[2 * partition + index] = self.weights[partition][
                        weight_address(candidate.template, candidate.mask)]

        def fit_words(index):
            active = self.run_active()
            for partition in range(PARTITIONS):
                candidate = slices[partition][index]
                weight = weights[2 * partition + index]
                if candidate is not None and active and weight is None:
                    words[2 * partition + index] = None
                else:
                    words[2 * partition + index] = fit(partition, candidate, weight, active)

        def write(index):
            stored = self.buffer.setdefault(number, [0] * 8)
            for partition in range(PARTITIONS):
                stored[2 * partition + index] = words[2 * partition + index]
            if index == 1:
                self.buffer.pop(number - 2 * SLOTS, None)

        def ghost_sort():
            if None in words:
                first = second = None
            else:
                first, second = cancel(words, self.config["distance"])
            self.events[n + OUTPUT].append(lambda: result.cand.__setitem__(n + OUTPUT, first))
            self.events[n + OUTPUT + 1].append(lambda: result.cand.__setitem__(n + OUTPUT + 1, second))

        for index in (0, 1):
            self.events[n + LOOKUP + index].append(lambda index=index: lookup(index))
            self.events[n + FIT + index].append(lambda index=index: fit_words(index))
            self.events[n + BUFFER_WRITE + index].append(lambda index=index: write(index))
        self.events[n + CANCEL].append(ghost_sort)

        if register.l1a and self.run_active():
            self.accept_l1a(n, number, crossing, result)

    # L1A queue and readout

    def accept_l1a(self, n, number, crossing, result):
        decision = self.queue.offer(n)
        if decision == DROP:
            self.dropped = min(self.dropped + 1, COUNTER_MAX)
            result.drops.append(n)
            return
        if decision != ACCEPT:
            result.ambiguous.append(n)

        latency = self.config["latency"]
        requested = number - latency
        data = [0] * 8 if requested < 0 else self.buffer.get(requested, [0] * 8)
        word = header(self.l1a_number, requested, crossing - latency)
        result.requests.append(self.queue.add(n, [word] + list(data)))
        self.l1a_number += 1
        self.accepted = min(self.accepted + 1, COUNTER_MAX)


class Result:
    def __init__(self, cycles):
        self.cand = [0] * cycles
        self.status = []
        self.requests = []
        self.drops = []
        self.ambiguous = []
        self.cut = []
        self.frames = []
        self.lookups = set()
