"""FSE tables"""

from .bits import ForwardReader, ForwardWriter
from .errors import CORRUPT, DecodeError

LITERAL_LENGTH_DEFAULT = (
    [4, 3] + [2] * 11 + [1] * 3 + [2] * 9 + [3, 2] + [1] * 5 + [-1] * 4
)
MATCH_LENGTH_DEFAULT = [1, 4, 3] + [2] * 6 + [1] * 37 + [-1] * 7
OFFSET_DEFAULT = [1] * 6 + [2] * 3 + [1] * 15 + [-1] * 5


class Table:
    """Decode table: one (symbol, bits, baseline) entry per state."""

    def __init__(self, accuracy, entries, kind, counts=None):
        self.accuracy = accuracy
        self.entries = entries
        self.kind = kind
        self.counts = counts
        self._cover = None

    def cover(self):
        # Map each symbol and next state to the state that reaches it, for encoding
        if self._cover is None:
            self._cover = {}
            for state, (symbol, bits, baseline) in enumerate(self.entries):
                targets = self._cover.setdefault(symbol, {})
                for next_state in range(baseline, baseline + (1 << bits)):
                    targets[next_state] = state
        return self._cover


def build_table(counts, accuracy, kind="fse"):
    size = 1 << accuracy
    symbols = [None] * size

    # Place the less-than-one symbols at the top
    high = size - 1
    for symbol, count in enumerate(counts):
        if count == -1:
            symbols[high] = symbol
            high -= 1

    # Spread the others
    step = (size >> 1) + (size >> 3) + 3
    position = 0
    for symbol, count in enumerate(counts):
        for _ in range(max(count, 0)):
            symbols[position] = symbol
            position = (position + step) & (size - 1)
            while position > high:
                position = (position + step) & (size - 1)
    if position != 0:
        raise DecodeError(CORRUPT, "FSE distribution does not fill its table")

    # Bits and baselines
    next_count = [1 if c == -1 else c for c in counts]
    entries = []
    for symbol in symbols:
        state = next_count[symbol]
        next_count[symbol] += 1
        bits = accuracy - (state.bit_length() - 1)
        baseline = (state << bits) - size
        entries.append((symbol, bits, baseline))
    return Table(accuracy, entries, kind, list(counts))


def rle_table(symbol):
    return Table(0, [(symbol, 0, 0)], "rle", [symbol])


def read_counts(data, start, max_accuracy, max_symbol):
    """Return (counts, accuracy, bytes used) of a table description."""
    reader = ForwardReader(data, start)
    accuracy = reader.read(4) + 5
    if accuracy > max_accuracy:
        raise DecodeError(CORRUPT, f"accuracy log {accuracy} over {max_accuracy}")
    remaining = (1 << accuracy) + 1
    threshold = 1 << accuracy
    bits = accuracy + 1
    counts = []
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            while True:
                repeat = reader.read(2)
                counts.extend([0] * repeat)
                if repeat != 3:
                    break
        if len(counts) > max_symbol:
            raise DecodeError(CORRUPT, "FSE description has too many symbols")
        limit = (2 * threshold - 1) - remaining
        low = reader.peek(bits - 1)
        if low < limit:
            value = low
            reader.skip(bits - 1)
        else:
            value = reader.peek(bits)
            if value >= threshold:
                value -= limit
            reader.skip(bits)
        count = value - 1
        remaining -= abs(count)
        counts.append(count)
        previous_zero = count == 0
        while remaining < threshold:
            bits -= 1
            threshold >>= 1
    if remaining != 1:
        raise DecodeError(CORRUPT, "FSE description overshoots its table")
    return counts, accuracy, reader.bytes_used(start)


def write_counts(counts, accuracy):
    writer = ForwardWriter()
    writer.write(accuracy - 5, 4)
    remaining = (1 << accuracy) + 1
    threshold = 1 << accuracy
    bits = accuracy + 1
    symbol = 0
    previous_zero = False
    while remaining > 1:
        if previous_zero:
            start = symbol
            while counts[symbol] == 0:
                symbol += 1
            zeros = symbol - start
            while zeros >= 3:
                writer.write(3, 2)
                zeros -= 3
            writer.write(zeros, 2)
        count = counts[symbol]
        symbol += 1
        limit = (2 * threshold - 1) - remaining
        remaining -= abs(count)
        value = count + 1
        if value >= threshold:
            value += limit
        if value < limit:
            writer.write(value, bits - 1)
        else:
            writer.write(value, bits)
        previous_zero = value == 1
        while remaining < threshold:
            bits -= 1
            threshold >>= 1
    return writer.finish()


def normalize(frequencies, accuracy, allow_low=False):
    """Scale symbol frequencies to a distribution of 2**accuracy.

    With allow_low, symbols seen once in a large sample get the
    less-than-one probability (-1) so that the tables exercise it.
    """
    size = 1 << accuracy
    total = sum(frequencies)
    present = [s for s, f in enumerate(frequencies) if f > 0]
    assert len(present) <= size
    counts = [0] * len(frequencies)
    for symbol in present:
        frequency = frequencies[symbol]
        if allow_low and frequency == 1 and total > 2 * size:
            counts[symbol] = -1
        else:
            counts[symbol] = max(1, (frequency * size) // total)

    # Trim or pad the largest entries until the sum is exact
    def used():
        return sum(abs(c) for c in counts)

    while used() != size:
        order = sorted(present, key=lambda s: -counts[s])
        if used() > size:
            for symbol in order:
                if counts[symbol] > 1:
                    counts[symbol] -= 1
                    break
        else:
            counts[order[0]] += 1
    while counts and counts[-1] == 0:
        counts.pop()
    return counts


def encode_states(table, symbols, last_state=None):
    """Choose decoder states for a symbol sequence.

    Returns the initial state and the (value, bits) update read after each
    symbol but the last.
    """
    if not symbols:
        return 0, []
    cover = table.cover()
    states = [0] * len(symbols)
    if last_state is None:
        last_state = next(
            s for s, entry in enumerate(table.entries) if entry[0] == symbols[-1]
        )
    states[-1] = last_state
    for index in range(len(symbols) - 2, -1, -1):
        states[index] = cover[symbols[index]][states[index + 1]]
    updates = []
    for index in range(len(symbols) - 1):
        symbol, bits, baseline = table.entries[states[index]]
        updates.append((states[index + 1] - baseline, bits))
    return states[0], updates


PREDEFINED = {
    "literal_length": build_table(LITERAL_LENGTH_DEFAULT, 6, "predefined"),
    "match_length": build_table(MATCH_LENGTH_DEFAULT, 6, "predefined"),
    "offset": build_table(OFFSET_DEFAULT, 5, "predefined"),
}
