"""Bit readers and writers"""

from .errors import CORRUPT, DecodeError


class ForwardReader:
    """Little-endian bit reader from the start of a byte string."""

    def __init__(self, data, start=0):
        self.data = data
        self.position = start * 8

    def read(self, count):
        value = self.peek(count)
        self.position += count
        return value

    def peek(self, count):
        if count == 0:
            return 0
        first = self.position // 8
        last = (self.position + count + 7) // 8
        if last > len(self.data):
            raise DecodeError(CORRUPT, "table description runs past its section")
        word = int.from_bytes(self.data[first:last], "little")
        return (word >> (self.position % 8)) & ((1 << count) - 1)

    def skip(self, count):
        self.position += count

    def bytes_used(self, start):
        return (self.position + 7) // 8 - start


class BackwardReader:
    """Reader of a Zstandard backward bitstream, from its last bit toward bit 0.

    Bits below the start of the stream read as zero, and the reader then
    counts as overflowed, which is how the format ends the Huffman weight
    streams.
    """

    def __init__(self, data):
        if len(data) == 0 or data[-1] == 0:
            raise DecodeError(CORRUPT, "bitstream has no end marker")
        self.data = data
        self.position = (len(data) - 1) * 8 + data[-1].bit_length() - 1

    def _bits(self, low, count):
        if low >= 0:
            first = low // 8
            last = (low + count + 7) // 8
            word = int.from_bytes(self.data[first:last], "little")
            return (word >> (low % 8)) & ((1 << count) - 1)
        if low + count <= 0:
            return 0
        high_part = self._bits(0, low + count)
        return high_part << (-low)

    def peek(self, count):
        if count == 0:
            return 0
        return self._bits(self.position - count, count)

    def read(self, count):
        value = self.peek(count)
        self.position -= count
        return value

    def skip(self, count):
        self.position -= count

    @property
    def overflowed(self):
        return self.position < 0

    @property
    def finished(self):
        return self.position == 0


class BackwardWriter:
    """Builds a bitstream that BackwardReader returns field by field.

    Fields are given in the order the decoder reads them and are packed in
    reverse, with the end marker above the last one written.
    """

    def __init__(self):
        self.fields = []

    def write(self, value, count):
        if count:
            assert 0 <= value < (1 << count), (value, count)
            self.fields.append((value, count))

    def finish(self):
        word = 0
        length = 0
        for value, count in reversed(self.fields):
            word |= value << length
            length += count
        word |= 1 << length
        length += 1
        return word.to_bytes((length + 7) // 8, "little")


class ForwardWriter:
    def __init__(self):
        self.word = 0
        self.length = 0

    def write(self, value, count):
        assert 0 <= value < (1 << count), (value, count)
        self.word |= value << self.length
        self.length += count

    def finish(self):
        return self.word.to_bytes((self.length + 7) // 8, "little")
