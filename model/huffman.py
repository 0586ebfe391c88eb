"""Huffman literal coding"""

import heapq

from .bits import BackwardReader, BackwardWriter
from .errors import CORRUPT, DecodeError
from . import fse

MAX_BITS = 11


class HuffmanTable:
    def __init__(self, weights):
        self.weights = weights
        self.max_bits = sum(1 << (w - 1) for w in weights if w).bit_length() - 1
        self.codes = {}
        self.entries = [None] * (1 << self.max_bits)

        # Assign codes from the lowest weight up, in symbol order
        code = 0
        for weight in range(1, self.max_bits + 1):
            length = self.max_bits + 1 - weight
            for symbol, symbol_weight in enumerate(weights):
                if symbol_weight != weight:
                    continue
                self.codes[symbol] = (code, length)
                shift = self.max_bits - length
                for prefix in range(code << shift, (code + 1) << shift):
                    self.entries[prefix] = (symbol, length)
                code += 1
            code >>= 1

    def decode(self, stream, count):
        reader = BackwardReader(stream)
        output = bytearray()
        for _ in range(count):
            symbol, length = self.entries[reader.peek(self.max_bits)]
            reader.skip(length)
            if reader.overflowed:
                raise DecodeError(CORRUPT, "Huffman stream ends early")
            output.append(symbol)
        if not reader.finished:
            raise DecodeError(CORRUPT, "Huffman stream has bits left over")
        return bytes(output)

    def encode(self, literals):
        writer = BackwardWriter()
        for symbol in literals:
            code, length = self.codes[symbol]
            writer.write(code, length)
        return writer.finish()


def complete_weights(explicit):
    """Add the implied last weight and check the set."""
    if any(w > MAX_BITS for w in explicit):
        raise DecodeError(CORRUPT, "Huffman weight over 11")
    total = sum(1 << (w - 1) for w in explicit if w)
    if total == 0:
        raise DecodeError(CORRUPT, "Huffman weights are all zero")
    max_bits = total.bit_length()
    if max_bits > MAX_BITS:
        raise DecodeError(CORRUPT, "Huffman code longer than 11 bits")
    rest = (1 << max_bits) - total
    if rest & (rest - 1):
        raise DecodeError(CORRUPT, "Huffman weights do not complete a code")
    weights = list(explicit) + [rest.bit_length()]
    ones = weights.count(1)
    if ones < 2 or ones % 2:
        raise DecodeError(CORRUPT, "Huffman code has an odd number of longest codes")
    return weights


def read_tree(data, start):
    """Return (table, bytes used, description kind)."""
    if start >= len(data):
        raise DecodeError(CORRUPT, "Huffman tree description missing")
    header = data[start]
    if header >= 128:
        count = header - 127
        size = (count + 1) // 2
        packed = data[start + 1 : start + 1 + size]
        if len(packed) < size:
            raise DecodeError(CORRUPT, "Huffman weights run past the section")
        explicit = []
        for byte in packed:
            explicit += [byte >> 4, byte & 15]
        explicit = explicit[:count]
        return HuffmanTable(complete_weights(explicit)), 1 + size, "direct"

    section = data[start + 1 : start + 1 + header]
    if len(section) < header or header == 0:
        raise DecodeError(CORRUPT, "Huffman weights run past the section")
    counts, accuracy, used = fse.read_counts(section, 0, 6, 12)
    table = fse.build_table(counts, accuracy)
    reader = BackwardReader(section[used:])
    states = [reader.read(accuracy), reader.read(accuracy)]
    explicit = []
    current = 0

    # Alternate the two states until an update runs past the stream start
    while True:
        symbol, bits, baseline = table.entries[states[current]]
        explicit.append(symbol)
        states[current] = baseline + reader.read(bits)
        if reader.overflowed:
            explicit.append(table.entries[states[1 - current]][0])
            break
        if len(explicit) >= 255:
            raise DecodeError(CORRUPT, "too many Huffman weights")
        current = 1 - current
    return HuffmanTable(complete_weights(explicit)), 1 + header, "fse"


def code_lengths(frequencies, max_bits=MAX_BITS):
    """Length-limited Huffman code lengths, by flattening until they fit."""
    present = [s for s, f in enumerate(frequencies) if f]
    assert len(present) >= 2
    scaled = list(frequencies)
    while True:
        heap = [(scaled[s], s, [s]) for s in present]
        heapq.heapify(heap)
        lengths = [0] * len(frequencies)
        while len(heap) > 1:
            weight_a, key_a, group_a = heapq.heappop(heap)
            weight_b, key_b, group_b = heapq.heappop(heap)
            for symbol in group_a + group_b:
                lengths[symbol] += 1
            heapq.heappush(heap, (weight_a + weight_b, min(key_a, key_b), group_a + group_b))
        if max(lengths) <= max_bits:
            return lengths
        scaled = [(f + 1) // 2 if f else 0 for f in scaled]


def weights_from_lengths(lengths):
    longest = max(lengths)
    weights = [longest + 1 - n if n else 0 for n in lengths]
    while weights[-1] == 0:
        weights.pop()
    return weights


def weight_counts(weights, allow_low=False):
    """Accuracy and normalized counts of the FSE description of a weight set."""
    explicit = weights[:-1]
    frequencies = [0] * (max(explicit) + 1)
    for weight in explicit:
        frequencies[weight] += 1
    accuracy = 6 if len(explicit) > 40 else 5
    return accuracy, fse.normalize(frequencies, accuracy, allow_low)


def write_tree(weights, kind):
    """Describe a weight set, the last symbol's weight left implied. An "fse_low" description
    gives a weight seen once the less-than-one probability."""
    explicit = weights[:-1]
    if kind == "direct":
        assert len(explicit) <= 128
        padded = explicit + [0] * (len(explicit) % 2)
        packed = bytes((padded[i] << 4) | padded[i + 1] for i in range(0, len(padded), 2))
        return bytes([127 + len(explicit)]) + packed

    accuracy, counts = weight_counts(weights, kind == "fse_low")
    table = fse.build_table(counts, accuracy)

    # Stream A emits the second-last weight and must end on a state that reads bits
    chains = [explicit[0::2], explicit[1::2]]
    index_a = (len(explicit) - 2) % 2
    last_states = [None, None]
    candidates = [
        s for s, e in enumerate(table.entries) if e[0] == explicit[-2] and e[1] > 0
    ]
    if not candidates:
        raise ValueError("weights cannot end an FSE stream, use direct weights")
    last_states[index_a] = candidates[0]
    starts = []
    updates = []
    for chain, last in zip(chains, last_states):
        start, chain_updates = fse.encode_states(table, chain, last)
        starts.append(start)
        updates.append(chain_updates)

    writer = BackwardWriter()
    writer.write(starts[0], accuracy)
    writer.write(starts[1], accuracy)
    for index in range(len(explicit) - 2):
        writer.write(*updates[index % 2][index // 2])
    body = fse.write_counts(counts, accuracy) + writer.finish()
    assert len(body) < 128
    return bytes([len(body)]) + body
