from lipari.params import ORBIT
from lipari.timing import PHASE_A, PHASE_B, BxTiming


def run(timing, cycles, edges=()):
    """Step with bc0 high for two cycles at each edge cycle; returns the frame cycles."""
    frames = []
    high = set()
    for edge in edges:
        high |= {edge, edge + 1}
    for n in range(cycles):
        if timing.step(1 if n in high else 0):
            frames.append(n)
    return frames


def test_first_edge_sets_phase_without_error():
    timing = BxTiming()
    frames = run(timing, 20, [5])
    assert timing.phase_known
    assert frames[0] == 6
    assert frames[:3] == [6, 8, 10]
    assert timing.errors == 0
    assert timing.crossing == 7


def test_on_time_edge_is_no_error():
    timing = BxTiming()
    run(timing, 2 * ORBIT + 10, [4, 4 + 2 * ORBIT])
    assert timing.errors == 0


def test_missing_edge_counts_and_wraps():
    timing = BxTiming()
    run(timing, 2 * ORBIT + 10, [4])
    assert timing.errors == 1
    assert timing.crossing == 2


def test_early_edge_realigns():
    timing = BxTiming()
    run(timing, 120, [4, 104])
    assert timing.errors == 1
    assert timing.crossing == 7
    assert timing.phase == PHASE_B


def test_phase_b_edge_realigns_phase():
    timing = BxTiming()
    frames = run(timing, 60, [4, 41])
    assert timing.errors == 1
    assert 39 in frames and 41 not in frames and 42 in frames and 44 in frames


def test_late_edge_is_missing_and_late():
    timing = BxTiming()
    run(timing, 4 + 2 * ORBIT + 30, [4, 4 + 2 * ORBIT + 10])
    assert timing.errors == 2
    assert timing.crossing == 9


def test_counter_saturates():
    timing = BxTiming()
    timing.step(1)
    timing.errors = 0xFFFE
    for n in range(10):
        timing.step(0)
        timing.step(1)
    assert timing.errors == 0xFFFF


def test_no_frames_before_bc0():
    timing = BxTiming()
    assert run(timing, 100) == []
    assert not timing.phase_known
    assert timing.phase == PHASE_A
