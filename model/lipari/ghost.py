"""Ghost cancellation over the eight words of a crossing and the chamber best two."""

from .fit import decode_word


def cancel(values, distance):
    """(word 0, word 1) sent on cand_o for the eight fitted words of one crossing."""
    words = [decode_word(value) for value in values]
    kept = []
    for index, word in enumerate(words):
        if not word.valid:
            continue
        cancelled = any(
            other.valid and other.rank() < word.rank()
            and abs(other.position - word.position) <= distance
            for other in words)
        if not cancelled:
            kept.append(index)
    kept.sort(key=lambda index: words[index].rank())
    chosen = [values[index] for index in kept[:2]]
    chosen += [0, 0]
    return chosen[0], chosen[1]
