from lipari.buffer import ACCEPT, DROP, UNSURE, ReadoutQueue, header


def test_header_fields():
    assert header(0, 0, 0) == 0xA0000000
    assert header(257, 300, 3564 + 5) == 0xA012C005
    assert header(3, -100, 20 - 100) == (0xA << 28) | (3 << 20) | (156 << 12) | 3484


def test_queue_takes_eight_and_drops_the_next():
    queue = ReadoutQueue()
    decisions = []
    for k in range(12):
        n = 2 * k
        decision = queue.offer(n)
        decisions.append(decision)
        if decision == ACCEPT:
            queue.add(n, ())
    assert decisions[:9] == [ACCEPT] * 9
    assert decisions[9] == DROP
    assert UNSURE in decisions[10:]


def test_queued_requests_follow_without_a_gap():
    queue = ReadoutQueue()
    first = queue.add(0, ())
    second = queue.add(2, ())
    assert first.latest == 6
    assert second.latest == first.latest + 9
    assert second.earliest == first.earliest + 9


def test_empty_queue_header_bound():
    queue = ReadoutQueue()
    queue.add(0, ())
    late = queue.add(100, ())
    assert (late.earliest, late.latest) == (101, 106)
