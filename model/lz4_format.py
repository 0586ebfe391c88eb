"""LZ4 frames and blocks"""

from .errors import CORRUPT, OFFSET, UNSUPPORTED, DecodeError
from .xxhash import xxh32

MAGIC = 0x184D2204
WINDOW_LIMIT = 8192
BLOCK_SIZES = {4: 64 * 1024, 5: 256 * 1024, 6: 1024 * 1024, 7: 4 * 1024 * 1024}


class FrameHeader:
    def __init__(self, packet):
        if len(packet) < 7:
            raise DecodeError(CORRUPT, "LZ4 frame header too short")
        flags = packet[4]
        descriptor = packet[5]
        if flags >> 6 != 1:
            raise DecodeError(UNSUPPORTED, f"LZ4 version {flags >> 6}")
        if flags & 0x02:
            raise DecodeError(UNSUPPORTED, "reserved bit of FLG set")
        if descriptor & 0x8F:
            raise DecodeError(UNSUPPORTED, "reserved bits of BD set")
        size_code = (descriptor >> 4) & 7
        if size_code not in BLOCK_SIZES:
            raise DecodeError(UNSUPPORTED, f"block maximum size code {size_code}")
        self.independent = bool(flags & 0x20)
        self.block_checksum = bool(flags & 0x10)
        self.content_checksum = bool(flags & 0x04)
        has_size = bool(flags & 0x08)
        has_dictionary = bool(flags & 0x01)
        length = 7 + 8 * has_size + 4 * has_dictionary
        if len(packet) != length:
            raise DecodeError(CORRUPT, f"LZ4 header segment is {len(packet)} bytes, header says {length}")
        if has_dictionary:
            raise DecodeError(UNSUPPORTED, "LZ4 dictionary ID")
        self.block_limit = BLOCK_SIZES[size_code]


def decode_block(packet, header, output, counts):
    """Decode one LZ4 block packet into the frame output and return its kind."""
    if len(packet) < 4:
        raise DecodeError(CORRUPT, "LZ4 block size truncated")
    word = int.from_bytes(packet[:4], "little")
    if word == 0:
        expected = 4 + 4 * header.content_checksum
        if len(packet) != expected:
            raise DecodeError(CORRUPT, "LZ4 end mark packet has the wrong length")
        return "end"
    size = word & 0x7FFFFFFF
    if size > header.block_limit:
        raise DecodeError(CORRUPT, f"LZ4 block of {size} bytes over its maximum")
    expected = 4 + size + 4 * header.block_checksum
    if len(packet) != expected:
        raise DecodeError(CORRUPT, f"LZ4 block packet is {len(packet)} bytes, header says {expected}")
    data = packet[4 : 4 + size]
    if word & 0x80000000:
        output += data
        return "uncompressed"
    decode_sequences(data, header.block_limit, output, counts)
    return "compressed"


def decode_sequences(data, limit, output, counts):
    start = len(output)
    position = 0
    end = len(data)
    while True:
        if position >= end:
            raise DecodeError(CORRUPT, "LZ4 block ends before a token")
        token = data[position]
        position += 1
        counts["sequences"] += 1

        # Literals
        literal_length = token >> 4
        if literal_length == 15:
            while True:
                if position >= end:
                    raise DecodeError(CORRUPT, "LZ4 literal length truncated")
                extra = data[position]
                position += 1
                literal_length += extra
                if extra != 255:
                    break
        if position + literal_length > end:
            raise DecodeError(CORRUPT, "LZ4 literals run past the block")
        output += data[position : position + literal_length]
        position += literal_length
        if position == end:
            break

        # Match
        if position + 2 > end:
            raise DecodeError(CORRUPT, "LZ4 offset truncated")
        offset = data[position] | (data[position + 1] << 8)
        position += 2
        if offset == 0:
            raise DecodeError(CORRUPT, "LZ4 offset of zero")
        match_length = token & 15
        if match_length == 15:
            while True:
                if position >= end:
                    raise DecodeError(CORRUPT, "LZ4 match length truncated")
                extra = data[position]
                position += 1
                match_length += extra
                if extra != 255:
                    break
        match_length += 4
        available = min(len(output), WINDOW_LIMIT)
        if offset > available:
            raise DecodeError(OFFSET, f"offset {offset} with {available} bytes of history")
        source = len(output) - offset
        for index in range(match_length):
            output.append(output[source + index])
        counts["match_bytes"] += match_length
        if len(output) - start > limit:
            raise DecodeError(CORRUPT, "LZ4 block output over its maximum")
    if len(output) - start > limit:
        raise DecodeError(CORRUPT, "LZ4 block output over its maximum")


# Encoder for hand-built frames

def write_sequence(literals, offset=None, match_length=None):
    literal_length = len(literals)
    token = min(literal_length, 15) << 4
    if offset is not None:
        token |= min(match_length - 4, 15)
    encoded = bytearray([token])
    encoded += _length_bytes(literal_length)
    encoded += literals
    if offset is not None:
        encoded += offset.to_bytes(2, "little")
        encoded += _length_bytes(match_length - 4)
    return bytes(encoded)


def _length_bytes(length):
    if length < 15:
        return b""
    rest = length - 15
    return b"\xff" * (rest // 255) + bytes([rest % 255])


def compress_block(data, history=b"", max_offset=WINDOW_LIMIT):
    """Greedy LZ4 block that keeps every offset within max_offset."""
    buffer = bytes(history) + bytes(data)
    base = len(history)
    end = len(buffer)
    recent = {}
    for position in range(max(0, base - max_offset), base):
        recent[buffer[position : position + 4]] = position
    encoded = bytearray()
    anchor = base
    position = base
    while position + 12 <= end:
        key = buffer[position : position + 4]
        candidate = recent.get(key)
        recent[key] = position
        if candidate is None or position - candidate > max_offset:
            position += 1
            continue
        length = 4
        while position + length < end - 5 and buffer[candidate + length] == buffer[position + length]:
            length += 1
        encoded += write_sequence(buffer[anchor:position], position - candidate, length)
        for inner in range(position + 1, position + length):
            recent[buffer[inner : inner + 4]] = inner
        position += length
        anchor = position
    encoded += write_sequence(buffer[anchor:end])
    return bytes(encoded)


def frame_header(block_size_code=4, independent=False, block_checksum=False,
                 content_checksum=False, content_size=None):
    flags = 0x40 | (independent << 5) | (block_checksum << 4) | (content_checksum << 2)
    if content_size is not None:
        flags |= 0x08
    descriptor = bytes([flags, block_size_code << 4])
    if content_size is not None:
        descriptor += content_size.to_bytes(8, "little")
    check = (xxh32(descriptor) >> 8) & 0xFF
    return MAGIC.to_bytes(4, "little") + descriptor + bytes([check])


def block_packet(data, compressed=True, block_checksum=False):
    word = len(data) | (0 if compressed else 0x80000000)
    packet = word.to_bytes(4, "little") + data
    if block_checksum:
        packet += xxh32(data).to_bytes(4, "little")
    return packet


def end_packet(content=None):
    packet = b"\0\0\0\0"
    if content is not None:
        packet += xxh32(content).to_bytes(4, "little")
    return packet
