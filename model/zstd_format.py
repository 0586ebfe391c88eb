"""Zstandard frames and blocks"""

from .bits import BackwardReader
from .errors import CORRUPT, OFFSET, UNSUPPORTED, WINDOW, DecodeError
from . import fse
from . import huffman

MAGIC = 0xFD2FB528
WINDOW_LIMIT = 8192
BLOCK_LIMIT = 128 * 1024

LITERAL_LENGTH_CODES = [(n, 0) for n in range(16)] + [
    (16, 1), (18, 1), (20, 1), (22, 1), (24, 2), (28, 2), (32, 3), (40, 3),
    (48, 4), (64, 6), (128, 7), (256, 8), (512, 9), (1024, 10), (2048, 11),
    (4096, 12), (8192, 13), (16384, 14), (32768, 15), (65536, 16),
]
MATCH_LENGTH_CODES = [(n + 3, 0) for n in range(32)] + [
    (35, 1), (37, 1), (39, 1), (41, 1), (43, 2), (47, 2), (51, 3), (59, 3),
    (67, 4), (83, 4), (99, 5), (131, 7), (259, 8), (515, 9), (1027, 10),
    (2051, 11), (4099, 12), (8195, 13), (16387, 14), (32771, 15), (65539, 16),
]
MAX_OFFSET_CODE = 31
TABLE_LIMITS = {
    "literal_length": (9, len(LITERAL_LENGTH_CODES) - 1),
    "offset": (8, MAX_OFFSET_CODE),
    "match_length": (9, len(MATCH_LENGTH_CODES) - 1),
}
MODE_NAMES = ("predefined", "rle", "fse", "repeat")


class FrameHeader:
    def __init__(self, packet):
        if len(packet) < 5:
            raise DecodeError(CORRUPT, "frame header too short")
        descriptor = packet[4]
        size_flag = descriptor >> 6
        self.single_segment = bool(descriptor & 0x20)
        if descriptor & 0x08:
            raise DecodeError(UNSUPPORTED, "reserved bit of the frame header set")
        self.checksum = bool(descriptor & 0x04)
        dictionary_bytes = (0, 1, 2, 4)[descriptor & 3]
        if size_flag == 0:
            size_bytes = 1 if self.single_segment else 0
        else:
            size_bytes = (0, 2, 4, 8)[size_flag]
        window_bytes = 0 if self.single_segment else 1
        length = 5 + window_bytes + dictionary_bytes + size_bytes
        if len(packet) != length:
            raise DecodeError(CORRUPT, f"frame header segment is {len(packet)} bytes, header says {length}")

        position = 5
        window_size = None
        if not self.single_segment:
            window_descriptor = packet[position]
            exponent = window_descriptor >> 3
            mantissa = window_descriptor & 7
            base = 1 << (10 + exponent)
            window_size = base + (base >> 3) * mantissa
            position += 1
        dictionary = int.from_bytes(packet[position : position + dictionary_bytes], "little")
        position += dictionary_bytes
        if dictionary:
            raise DecodeError(UNSUPPORTED, f"dictionary ID {dictionary}")
        content_size = None
        if size_bytes:
            content_size = int.from_bytes(packet[position : position + size_bytes], "little")
            if size_bytes == 2:
                content_size += 256
        self.content_size = content_size
        if self.single_segment:
            window_size = content_size
        if window_size > WINDOW_LIMIT:
            raise DecodeError(WINDOW, f"window size {window_size}")
        self.window_size = window_size
        self.block_limit = min(window_size, BLOCK_LIMIT)


class ZstdContext:
    """Per-frame decoder state kept between blocks."""

    def __init__(self, header):
        self.header = header
        self.repeat_offsets = [1, 4, 8]
        self.huffman = None
        self.tables = {"literal_length": None, "offset": None, "match_length": None}


def decode_literals(block, context, counts):
    header = block[0]
    kind = header & 3
    size_format = (header >> 2) & 3

    # Raw and RLE literals
    if kind in (0, 1):
        if size_format in (0, 2):
            regenerated = header >> 3
            position = 1
        elif size_format == 1:
            if len(block) < 2:
                raise DecodeError(CORRUPT, "literals header truncated")
            regenerated = (header >> 4) | (block[1] << 4)
            position = 2
        else:
            if len(block) < 3:
                raise DecodeError(CORRUPT, "literals header truncated")
            regenerated = (header >> 4) | (block[1] << 4) | (block[2] << 12)
            position = 3
        if regenerated > context.header.block_limit:
            raise DecodeError(CORRUPT, "literals exceed the block size limit")
        if kind == 0:
            literals = block[position : position + regenerated]
            if len(literals) != regenerated:
                raise DecodeError(CORRUPT, "raw literals run past the block")
            counts["literals_raw"] += 1
            return bytes(literals), position + regenerated
        if position >= len(block):
            raise DecodeError(CORRUPT, "RLE literal byte missing")
        counts["literals_rle"] += 1
        return bytes([block[position]]) * regenerated, position + 1

    # Huffman-coded literals
    header_bytes = (3, 3, 4, 5)[size_format]
    if len(block) < header_bytes:
        raise DecodeError(CORRUPT, "literals header truncated")
    word = int.from_bytes(block[:header_bytes], "little")
    size_bits = (10, 10, 14, 18)[size_format]
    regenerated = (word >> 4) & ((1 << size_bits) - 1)
    compressed = (word >> (4 + size_bits)) & ((1 << size_bits) - 1)
    streams = 1 if size_format == 0 else 4
    if regenerated > context.header.block_limit:
        raise DecodeError(CORRUPT, "literals exceed the block size limit")
    section = block[header_bytes : header_bytes + compressed]
    if len(section) != compressed:
        raise DecodeError(CORRUPT, "compressed literals run past the block")
    position = 0
    if kind == 2:
        context.huffman, used, description = huffman.read_tree(section, 0)
        counts[f"huffman_{description}"] += 1
        position = used
    elif context.huffman is None:
        raise DecodeError(CORRUPT, "treeless literals with no earlier table")
    table = context.huffman
    name = "literals_huffman" if kind == 2 else "literals_treeless"
    counts[f"{name}_{streams}"] += 1

    if streams == 1:
        literals = table.decode(section[position:], regenerated)
    else:
        if compressed - position < 10:
            raise DecodeError(CORRUPT, "four-stream literals too short")
        jump = section[position : position + 6]
        sizes = [int.from_bytes(jump[i : i + 2], "little") for i in (0, 2, 4)]
        sizes.append(compressed - position - 6 - sum(sizes))
        if sizes[3] < 1:
            raise DecodeError(CORRUPT, "jump table overruns the literals")
        segment = (regenerated + 3) // 4
        lengths = [segment] * 3 + [regenerated - 3 * segment]
        if lengths[3] < 0:
            raise DecodeError(CORRUPT, "too few literals for four streams")
        start = position + 6
        literals = b""
        for size, length in zip(sizes, lengths):
            literals += table.decode(section[start : start + size], length)
            start += size
        counts["literals_four_stream"] += regenerated
    counts["literals_huffman_bytes"] += regenerated
    return literals, header_bytes + compressed


def read_table(block, position, name, mode, context, counts):
    accuracy_limit, symbol_limit = TABLE_LIMITS[name]
    counts[f"{name}_{MODE_NAMES[mode]}"] += 1
    if mode == 0:
        return fse.PREDEFINED[name], position
    if mode == 1:
        if position >= len(block):
            raise DecodeError(CORRUPT, "RLE table symbol missing")
        symbol = block[position]
        if symbol > symbol_limit:
            raise DecodeError(CORRUPT, f"RLE {name} symbol {symbol}")
        return fse.rle_table(symbol), position + 1
    if mode == 2:
        table_counts, accuracy, used = fse.read_counts(block, position, accuracy_limit, symbol_limit)
        return fse.build_table(table_counts, accuracy), position + used
    if context.tables[name] is None:
        raise DecodeError(CORRUPT, f"repeat {name} table with no earlier table")
    return context.tables[name], position


def decode_sequences(block, context, counts):
    if not block:
        raise DecodeError(CORRUPT, "sequences section missing")
    first = block[0]
    if first == 0:
        if len(block) != 1:
            raise DecodeError(CORRUPT, "bytes after an empty sequences section")
        counts["blocks_without_sequences"] += 1
        return []
    if first < 128:
        number, position = first, 1
    elif first < 255:
        if len(block) < 2:
            raise DecodeError(CORRUPT, "sequence count truncated")
        number, position = ((first - 128) << 8) + block[1], 2
    else:
        if len(block) < 3:
            raise DecodeError(CORRUPT, "sequence count truncated")
        number, position = block[1] + (block[2] << 8) + 0x7F00, 3
    if position >= len(block):
        raise DecodeError(CORRUPT, "sequence modes missing")
    modes = block[position]
    position += 1
    if modes & 3:
        raise DecodeError(UNSUPPORTED, "reserved bits of the sequence modes set")

    # Tables in the order literal length, offset, match length
    tables = {}
    for name, shift in (("literal_length", 6), ("offset", 4), ("match_length", 2)):
        tables[name], position = read_table(block, position, name, (modes >> shift) & 3, context, counts)
    context.tables.update(tables)

    literal_table = tables["literal_length"]
    offset_table = tables["offset"]
    match_table = tables["match_length"]
    reader = BackwardReader(block[position:])
    literal_state = reader.read(literal_table.accuracy)
    offset_state = reader.read(offset_table.accuracy)
    match_state = reader.read(match_table.accuracy)
    sequences = []
    for index in range(number):
        literal_code, literal_bits, literal_base = literal_table.entries[literal_state]
        offset_code, offset_bits, offset_base = offset_table.entries[offset_state]
        match_code, match_bits, match_base = match_table.entries[match_state]
        if offset_code > MAX_OFFSET_CODE:
            raise DecodeError(CORRUPT, "offset code out of range")

        # Extra bits: offset, match length, literal length
        offset_value = (1 << offset_code) + reader.read(offset_code)
        base, bits = MATCH_LENGTH_CODES[match_code]
        match_length = base + reader.read(bits)
        base, bits = LITERAL_LENGTH_CODES[literal_code]
        literal_length = base + reader.read(bits)
        sequences.append((literal_length, match_length, offset_value))

        # State updates: literal length, match length, offset
        if index != number - 1:
            literal_state = literal_base + reader.read(literal_bits)
            match_state = match_base + reader.read(match_bits)
            offset_state = offset_base + reader.read(offset_bits)
        if reader.overflowed:
            raise DecodeError(CORRUPT, "sequence bitstream ends early")
    if not reader.finished:
        raise DecodeError(CORRUPT, "sequence bitstream has bits left over")
    return sequences


def resolve_offset(offset_value, literal_length, repeat):
    if offset_value > 3:
        offset = offset_value - 3
        repeat[:] = [offset, repeat[0], repeat[1]]
        return offset, False
    index = offset_value - 1 + (literal_length == 0)
    if index == 0:
        return repeat[0], True
    offset = repeat[index] if index < 3 else repeat[0] - 1
    if offset == 0:
        raise DecodeError(CORRUPT, "repeat offset of zero")
    if index == 1:
        repeat[:] = [offset, repeat[0], repeat[2]]
    else:
        repeat[:] = [offset, repeat[0], repeat[1]]
    return offset, True


def decode_compressed(block, context, output, counts):
    """Decode a compressed block, appending to the frame output as it goes."""
    literals, position = decode_literals(block, context, counts)
    sequences = decode_sequences(block[position:], context, counts)
    start = len(output)
    cursor = 0
    for literal_length, match_length, offset_value in sequences:
        if cursor + literal_length > len(literals):
            raise DecodeError(CORRUPT, "sequence takes more literals than decoded")
        output += literals[cursor : cursor + literal_length]
        cursor += literal_length
        offset, repeated = resolve_offset(offset_value, literal_length, context.repeat_offsets)
        counts["sequences"] += 1
        counts["sequences_repeat_offset"] += repeated
        available = min(len(output), WINDOW_LIMIT)
        if offset > available:
            raise DecodeError(OFFSET, f"offset {offset} with {available} bytes of history")
        copy_match(output, offset, match_length)
        counts["match_bytes"] += match_length
        if len(output) - start > context.header.block_limit:
            raise DecodeError(CORRUPT, "block output exceeds the block size limit")
    output += literals[cursor:]
    if len(output) - start > context.header.block_limit:
        raise DecodeError(CORRUPT, "block output exceeds the block size limit")


def copy_match(output, offset, length):
    source = len(output) - offset
    if offset >= length:
        output += output[source : source + length]
        return
    for index in range(length):
        output.append(output[source + index])
