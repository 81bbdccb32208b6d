from lipari.chip import Chip, Pins
from lipari.fit import decode_word, weight_address, weight_word
from lipari.link import layers_from_hits, pack_crossing
from lipari.regs import RegisterFile

EQUAL = weight_word([3, 3, 3, 3, 2, 2])


def config(**settings):
    values = RegisterFile(6).config()
    values["run"] = 1
    values.update(settings)
    return values


class Stimulus:
    def __init__(self, cycles, bc0=20):
        self.pins = [Pins(core_rst_n=0 if n < 4 else 1) for n in range(cycles)]
        self.bc0 = bc0
        self.set(bc0, bc0=1)
        self.set(bc0 + 1, bc0=1)

    def set(self, n, **fields):
        self.pins[n] = self.pins[n]._replace(**fields)

    def cycle(self, crossing):
        return self.bc0 + 2 * crossing

    def track(self, crossing, strip):
        phase_a, phase_b = pack_crossing(layers_from_hits([(l, strip) for l in range(6)]))
        n = self.cycle(crossing)
        self.set(n, hits=self.pins[n].hits | phase_a)
        self.set(n + 1, hits=self.pins[n + 1].hits | phase_b)

    def l1a(self, crossing):
        self.set(self.cycle(crossing), l1a=1)
        self.set(self.cycle(crossing) + 1, l1a=1)


def chip(**settings):
    model = Chip(6, config(**settings))
    for partition in range(4):
        model.weights[partition][weight_address(0, 0x3F)] = EQUAL
    return model


def test_track_reaches_cand_o_sixteen_cycles_after_its_phase_b():
    stimulus = Stimulus(120)
    stimulus.track(5, 100)
    result = chip(window=1).run(stimulus.pins)
    phase_b = stimulus.cycle(5) + 1
    valid = [n for n, value in enumerate(result.cand) if value]
    assert valid == [phase_b + 16]
    word = decode_word(result.cand[phase_b + 16])
    assert (word.key, word.position, word.layers) == (99, 800, 6)


def test_no_candidates_without_run_or_before_bc0():
    stimulus = Stimulus(120)
    stimulus.track(5, 100)
    assert not any(chip(run=0).run(stimulus.pins).cand)
    early = chip().run(stimulus.pins).status
    assert (early[stimulus.bc0].run_active, early[stimulus.bc0 + 2].run_active) == (0, 1)
    stimulus = Stimulus(120, bc0=80)
    stimulus.track(-20, 100)
    assert not any(chip().run(stimulus.pins).cand)


def test_readout_of_unwritten_frames_and_slot_wrap():
    stimulus = Stimulus(1400)
    stimulus.track(3, 40)
    stimulus.track(259, 80)
    for crossing in (5, 3 + 100, 259 + 100):
        stimulus.l1a(crossing)
    result = chip(window=1).run(stimulus.pins)
    early, first, wrapped = result.requests
    assert early.words == (0xA0000000 | (161 << 12) | 3469,) + (0,) * 8
    assert first.words[0] == 0xA0103003
    assert decode_word(first.words[1]).key == 39
    assert wrapped.words[0] == 0xA0203103
    assert decode_word(wrapped.words[3]).key == 79
    assert early.latest == stimulus.cycle(5) + 2 + 6


def test_queue_overflow_counts():
    stimulus = Stimulus(200)
    for crossing in range(10):
        stimulus.l1a(10 + crossing)
    model = chip(latency=8)
    result = model.run(stimulus.pins)
    assert len(result.requests) == 9
    assert model.dropped == 1
    assert model.accepted == 9


def test_core_reset_clears_counters_and_keeps_weights():
    stimulus = Stimulus(300)
    stimulus.l1a(10)
    for n in range(100, 104):
        stimulus.set(n, core_rst_n=0)
    model = chip()
    result = model.run(stimulus.pins)
    assert result.status[90].accepted == 1
    assert result.status[110].accepted == 0
    assert not result.status[110].phase_known
    assert model.weights[0][weight_address(0, 0x3F)] == EQUAL


def test_phase_a_layers_come_from_the_hold_register():
    stimulus = Stimulus(120)
    phase_a, phase_b = pack_crossing(layers_from_hits([(0, 60), (1, 61), (2, 61), (5, 62)]))
    n = stimulus.cycle(4)
    stimulus.set(n, hits=phase_a)
    stimulus.set(n + 1, hits=phase_b)
    model = chip(window=1, min_layers=3)
    model.weights[1][weight_address(0, 0b100111)] = EQUAL
    words = [decode_word(value) for value in model.run(stimulus.pins).cand if value]
    assert [(word.mask, word.key) for word in words] == [(0b100111, 60)]
