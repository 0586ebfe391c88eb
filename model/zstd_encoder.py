"""Zstandard frames built block by block"""

from collections import Counter

from .bits import BackwardWriter
from . import fse
from . import huffman
from .xxhash import xxh64
from .zstd_format import (
    LITERAL_LENGTH_CODES,
    MAGIC,
    MATCH_LENGTH_CODES,
    resolve_offset,
)

ACCURACY = {"literal_length": 6, "offset": 5, "match_length": 6}
WIDE_ACCURACY = {"literal_length": 7, "offset": 6, "match_length": 7}
WIDE_SYMBOLS = {"literal_length": 36, "offset": 21, "match_length": 53}
FINE_ACCURACY = {"literal_length": 9, "offset": 8, "match_length": 9}
MODE_NUMBERS = {"predefined": 0, "rle": 1, "fse": 2, "repeat": 3}


def length_code(value, codes):
    for code in range(len(codes) - 1, -1, -1):
        base, bits = codes[code]
        if value >= base:
            assert value < base + (1 << bits), value
            return code, value - base, bits
    raise ValueError(value)


def raw_literals_header(kind, count):
    if count < 32:
        return bytes([kind | (count << 3)])
    if count < 4096:
        return (kind | (1 << 2) | (count << 4)).to_bytes(2, "little")
    return (kind | (3 << 2) | (count << 4)).to_bytes(3, "little")


def huffman_literals_header(kind, streams, regenerated, compressed):
    if streams == 1:
        assert regenerated < 1024 and compressed < 1024
        return (kind | (regenerated << 4) | (compressed << 14)).to_bytes(3, "little")
    if regenerated < 1024 and compressed < 1024:
        return (kind | (1 << 2) | (regenerated << 4) | (compressed << 14)).to_bytes(3, "little")
    if regenerated < 16384 and compressed < 16384:
        return (kind | (2 << 2) | (regenerated << 4) | (compressed << 18)).to_bytes(4, "little")
    return (kind | (3 << 2) | (regenerated << 4) | (compressed << 22)).to_bytes(5, "little")


def sequence_count(number):
    if number < 128:
        return bytes([number])
    if number < 0x7F00:
        return bytes([(number >> 8) + 128, number & 0xFF])
    return bytes([255]) + (number - 0x7F00).to_bytes(2, "little")


class ZstdFrameBuilder:
    """Writes one frame from raw, RLE and compressed blocks of chosen modes.

    The builder keeps the decoder's view (repeat offsets, last Huffman and
    FSE tables) so that repeat modes and repeat offsets can be chosen.
    """

    def __init__(self, window_log=13, checksum=False, content_size=False,
                 single_segment=False, dictionary_id=0, reserved_bit=False, size_bytes=None):
        self.window_log = window_log
        self.checksum = checksum
        self.write_content_size = content_size or single_segment or size_bytes is not None
        self.size_bytes = size_bytes
        self.single_segment = single_segment
        self.dictionary_id = dictionary_id
        self.reserved_bit = reserved_bit
        self.blocks = []
        self.content = bytearray()
        self.repeat_offsets = [1, 4, 8]
        self.huffman = None
        self.tables = {"literal_length": None, "offset": None, "match_length": None}
        self.modes = Counter()

    # Frame header
    def header(self):
        descriptor = 0
        fields = b""
        size = len(self.content)
        if self.write_content_size:
            if self.size_bytes == 8:
                size_flag, size_field = 3, size.to_bytes(8, "little")
            elif self.single_segment and size < 256:
                size_flag, size_field = 0, size.to_bytes(1, "little")
            elif 256 <= size < 65536 + 256:
                size_flag, size_field = 1, (size - 256).to_bytes(2, "little")
            else:
                size_flag, size_field = 2, size.to_bytes(4, "little")
            descriptor |= size_flag << 6
        else:
            size_field = b""
        if self.single_segment:
            descriptor |= 0x20
        else:
            fields += bytes([(self.window_log - 10) << 3])
        if self.checksum:
            descriptor |= 0x04
        if self.reserved_bit:
            descriptor |= 0x08
        if self.dictionary_id:
            descriptor |= 3
            fields += self.dictionary_id.to_bytes(4, "little")
        return MAGIC.to_bytes(4, "little") + bytes([descriptor]) + fields + size_field

    def frame(self):
        output = bytearray(self.header())
        for index, (block_type, body, size) in enumerate(self.blocks):
            last = index == len(self.blocks) - 1
            output += (last | (block_type << 1) | (size << 3)).to_bytes(3, "little")
            output += body
        if self.checksum:
            output += (xxh64(bytes(self.content)) & 0xFFFFFFFF).to_bytes(4, "little")
        return bytes(output)

    # Raw and RLE blocks
    def raw(self, data):
        self.blocks.append((0, bytes(data), len(data)))
        self.content += data
        self.modes["block_raw"] += 1

    def rle(self, value, count):
        self.blocks.append((1, bytes([value]), count))
        self.content += bytes([value]) * count
        self.modes["block_rle"] += 1

    # Compressed blocks
    def compressed(self, commands, trailing=b"", literals_mode="huffman", streams=4,
                   tree="fse", modes=None, new_offsets=False, alphabet=b"", counts=None):
        """Add a compressed block.

        commands is a list of (literals, offset, match length). Offsets that
        equal a repeat offset are sent as repeat codes unless new_offsets.
        The Huffman code also covers the bytes of alphabet, and an "fse_wide"
        table every code of its field, so that later blocks can repeat them.
        An "fse_fine" table takes the largest accuracy that its field allows.
        counts gives a field's normalized counts outright, for an "fse" table
        whose accuracy follows from their sum.
        """
        modes = modes or {}
        literals = b"".join(c[0] for c in commands) + bytes(trailing)
        sequences = []
        for literal_bytes, offset, match_length in commands:
            value = offset + 3
            if not new_offsets:
                value = self._repeat_code(offset, len(literal_bytes)) or value
            resolved, _ = resolve_offset(value, len(literal_bytes), self.repeat_offsets)
            assert resolved == offset
            sequences.append((len(literal_bytes), match_length, value))
            self.content += literal_bytes
            for _ in range(match_length):
                self.content.append(self.content[-offset])
        self.content += trailing
        body = self._literals_section(literals, literals_mode, streams, tree, alphabet)
        body += self._sequences_section(sequences, modes, counts or {})
        self.blocks.append((2, body, len(body)))
        self.modes["block_compressed"] += 1
        return body

    def _repeat_code(self, offset, literal_length):
        repeat = self.repeat_offsets
        if literal_length:
            for index in range(3):
                if repeat[index] == offset:
                    return index + 1
            return None
        if repeat[1] == offset:
            return 1
        if repeat[2] == offset:
            return 2
        if repeat[0] - 1 == offset and offset > 0:
            return 3
        return None

    def _literals_section(self, literals, mode, streams, tree, alphabet):
        if mode == "raw":
            self.modes["literals_raw"] += 1
            return raw_literals_header(0, len(literals)) + literals
        if mode == "rle":
            assert len(set(literals)) == 1
            self.modes["literals_rle"] += 1
            return raw_literals_header(1, len(literals)) + literals[:1]
        if mode == "huffman":
            frequencies = [0] * 256
            for byte in literals:
                frequencies[byte] += 1
            for byte in alphabet:
                frequencies[byte] += 1
            weights = huffman.weights_from_lengths(huffman.code_lengths(frequencies))
            self.huffman = huffman.HuffmanTable(weights)
            description = huffman.write_tree(weights, tree)
            kind = 2
            self.modes[f"huffman_{tree}"] += 1
        else:
            description = b""
            kind = 3
        table = self.huffman
        missing = set(literals) - set(table.codes)
        assert not missing, f"Huffman table lacks {sorted(missing)}"
        if streams == 1:
            encoded = table.encode(literals)
        else:
            segment = (len(literals) + 3) // 4
            parts = [literals[i * segment : (i + 1) * segment] for i in range(3)]
            parts.append(literals[3 * segment :])
            coded = [table.encode(part) for part in parts]
            jump = b"".join(len(part).to_bytes(2, "little") for part in coded[:3])
            encoded = jump + b"".join(coded)
        self.modes[f"literals_{mode}_{streams}"] += 1
        section = description + encoded
        return huffman_literals_header(kind, streams, len(literals), len(section)) + section

    def _sequences_section(self, sequences, modes, given_counts):
        if not sequences:
            return b"\0"
        codes = {"literal_length": [], "offset": [], "match_length": []}
        extras = []
        for literal_length, match_length, offset_value in sequences:
            literal_code, literal_extra, literal_bits = length_code(literal_length, LITERAL_LENGTH_CODES)
            match_code, match_extra, match_bits = length_code(match_length, MATCH_LENGTH_CODES)
            offset_code = offset_value.bit_length() - 1
            codes["literal_length"].append(literal_code)
            codes["match_length"].append(match_code)
            codes["offset"].append(offset_code)
            extras.append((
                (offset_value - (1 << offset_code), offset_code),
                (match_extra, match_bits),
                (literal_extra, literal_bits),
            ))

        # Table descriptions
        mode_byte = 0
        descriptions = b""
        tables = {}
        for name, shift in (("literal_length", 6), ("offset", 4), ("match_length", 2)):
            mode = modes.get(name, "fse")
            symbols = codes[name]
            if mode == "predefined":
                tables[name] = fse.PREDEFINED[name]
            elif mode == "rle":
                assert len(set(symbols)) == 1, name
                tables[name] = fse.rle_table(symbols[0])
                descriptions += bytes([symbols[0]])
            elif mode in ("fse", "fse_wide", "fse_fine"):
                frequencies = [0] * (max(symbols) + 1)
                for symbol in symbols:
                    frequencies[symbol] += 1
                accuracy = FINE_ACCURACY[name] if mode == "fse_fine" else ACCURACY[name]
                if mode == "fse_wide":
                    frequencies += [0] * (WIDE_SYMBOLS[name] - len(frequencies))
                    frequencies = [f + 1 for f in frequencies]
                    accuracy = WIDE_ACCURACY[name]
                mode = "fse"
                if name in given_counts:
                    counts = list(given_counts[name])
                    accuracy = sum(abs(count) for count in counts).bit_length() - 1
                else:
                    counts = fse.normalize(frequencies, accuracy, allow_low=True)
                tables[name] = fse.build_table(counts, accuracy)
                descriptions += fse.write_counts(counts, accuracy)
            else:
                tables[name] = self.tables[name]
                missing = set(symbols) - {entry[0] for entry in tables[name].entries}
                assert not missing, f"repeated {name} table lacks codes {sorted(missing)}"
            mode_byte |= MODE_NUMBERS[mode] << shift
            self.modes[f"{name}_{mode}"] += 1
        self.tables.update(tables)

        # Bitstream in the decoder's read order
        starts = {}
        updates = {}
        for name in tables:
            starts[name], updates[name] = fse.encode_states(tables[name], codes[name])
        writer = BackwardWriter()
        writer.write(starts["literal_length"], tables["literal_length"].accuracy)
        writer.write(starts["offset"], tables["offset"].accuracy)
        writer.write(starts["match_length"], tables["match_length"].accuracy)
        for index, fields in enumerate(extras):
            for value, bits in fields:
                writer.write(value, bits)
            if index != len(extras) - 1:
                writer.write(*updates["literal_length"][index])
                writer.write(*updates["match_length"][index])
                writer.write(*updates["offset"][index])
        self.modes["sequences"] += len(sequences)
        return sequence_count(len(sequences)) + bytes([mode_byte]) + descriptions + writer.finish()


def find_commands(data, history=b"", max_offset=8192, min_match=4):
    """Greedy parse of data into (literals, offset, length) commands."""
    buffer = bytes(history) + bytes(data)
    base = len(history)
    recent = {}
    for position in range(max(0, base - max_offset), base):
        recent[buffer[position : position + min_match]] = position
    commands = []
    anchor = base
    position = base
    while position + min_match <= len(buffer):
        key = buffer[position : position + min_match]
        candidate = recent.get(key)
        recent[key] = position
        if candidate is None or position - candidate > max_offset:
            position += 1
            continue
        length = min_match
        while position + length < len(buffer) and buffer[candidate + length] == buffer[position + length]:
            length += 1
        commands.append((buffer[anchor:position], position - candidate, length))
        for inner in range(position + 1, min(position + length, len(buffer) - min_match)):
            recent[buffer[inner : inner + min_match]] = inner
        position += length
        anchor = position
    return commands, buffer[anchor:]
