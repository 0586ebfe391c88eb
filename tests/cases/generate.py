#!/usr/bin/env python3
"""Engine test cases"""

import copy
import random
import sys
from collections import Counter
from pathlib import Path

import lz4.frame
import zstandard

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import Engine  # noqa: E402
from model import fse, huffman, lz4_format  # noqa: E402
from model.errors import NAMES  # noqa: E402
from model.packets import END_LINE, input_lines, output_lines, split_frames  # noqa: E402
from model.zstd_encoder import ZstdFrameBuilder, find_commands, huffman_literals_header  # noqa: E402
from model.zstd_format import LITERAL_LENGTH_CODES, MATCH_LENGTH_CODES  # noqa: E402

SEED = 0x5CE1
OUTPUT = Path(__file__).resolve().parent

ZSTD_BLOCK_KEYS = ["blocks_zstd_raw", "blocks_zstd_rle", "blocks_zstd_compressed"]
LZ4_BLOCK_KEYS = ["blocks_lz4_compressed", "blocks_lz4_uncompressed", "blocks_lz4_end"]
LITERAL_KEYS = [
    "literals_raw", "literals_rle", "literals_huffman_1", "literals_huffman_4",
    "literals_treeless_1", "literals_treeless_4", "huffman_direct", "huffman_fse",
]
SEQUENCE_KEYS = [
    f"{name}_{mode}"
    for name in ("literal_length", "offset", "match_length")
    for mode in ("predefined", "rle", "fse", "repeat")
]
EVERY_ZSTD_MODE = ZSTD_BLOCK_KEYS + LITERAL_KEYS + SEQUENCE_KEYS + ["sequences_repeat_offset"]

# Words of the meta file, in order
META_FIELDS = [
    "input_beats", "expected_beats", "literals_four_stream", "sequences", "output_bytes",
    "streams", "match_bytes", "blocks", "input_packets", "output_packets", "error_status",
    "literals_huffman_bytes", "frames",
]


# Data sources

def vocabulary(rng, size=300, alphabet="etaoinshrdlucmfwypvbgkjqxz"):
    return [
        "".join(rng.choice(alphabet) for _ in range(rng.randint(2, 9)))
        for _ in range(size)
    ]


def text(rng, length, words=None):
    words = words or vocabulary(rng)
    parts = []
    total = 0
    while total < length:
        word = rng.choice(words)
        if rng.random() < 0.1:
            word = word.capitalize() + rng.choice([".", ",", ";"])
        parts.append(word)
        total += len(word) + 1
    return " ".join(parts).encode()[:length]


def records(rng, length):
    data = bytearray()
    serial = rng.randrange(1 << 16)
    while len(data) < length:
        serial += rng.randint(1, 3)
        data += serial.to_bytes(4, "little")
        data += bytes([rng.choice((0, 0, 1, 2, 0x20)), rng.randrange(8), 0xA5, 0x5A])
        data += b"item-" + str(rng.randrange(40)).encode().rjust(3, b"0") + b"\n"
    return bytes(data[:length])


def noise(rng, length):
    return bytes(rng.randrange(256) for _ in range(length))


def repeated_offsets(rng, length, share):
    # Short matches that reuse one offset for the given share of sequences
    data = bytearray(rng.randrange(256) for _ in range(64))
    while len(data) < length:
        offset = 8 if rng.random() < share else rng.choice((12, 17, 20, 24, 28, 33, 36, 44, 52, 60))
        for _ in range(rng.randint(4, 6)):
            data.append(data[-offset])
        data.append(rng.randrange(256))
    return bytes(data[:length])


def every_byte(rng, length):
    # Skewed so that Huffman coding pays, with every byte value present
    data = bytes(min(255, int(rng.expovariate(1 / 40))) for _ in range(length - 256))
    return data + bytes(range(256))


def mixed_data(rng, length):
    kind = rng.choice(("text", "text", "records", "noise", "runs"))
    if kind == "text":
        return text(rng, length)
    if kind == "records":
        return records(rng, length)
    if kind == "noise":
        return noise(rng, length)
    data = bytearray()
    while len(data) < length:
        data += bytes([rng.randrange(256)]) * rng.randint(1, 300)
    return bytes(data[:length])


# Frame makers

def zstd_frame(data, level=3, window_log=13, block=None, checksum=False, content_size=False):
    parameters = zstandard.ZstdCompressionParameters.from_level(
        level, window_log=window_log, write_checksum=int(checksum),
        write_content_size=int(content_size),
    )
    compressor = zstandard.ZstdCompressor(compression_params=parameters)
    if block is None:
        return compressor.compress(data)
    stream = compressor.compressobj(size=len(data) if content_size else -1)
    frame = b""
    for start in range(0, len(data), block):
        frame += stream.compress(data[start : start + block])
        frame += stream.flush(zstandard.COMPRESSOBJ_FLUSH_BLOCK)
    frame += stream.flush(zstandard.COMPRESSOBJ_FLUSH_FINISH)
    return frame


LZ4_BLOCK_SIZES = [
    lz4.frame.BLOCKSIZE_MAX64KB, lz4.frame.BLOCKSIZE_MAX256KB,
    lz4.frame.BLOCKSIZE_MAX1MB, lz4.frame.BLOCKSIZE_MAX4MB,
]


def lz4_library_frame(data, block=None, level=0, linked=True, block_checksum=False,
                      content_checksum=False, store_size=False, block_size=LZ4_BLOCK_SIZES[0]):
    compressor = lz4.frame.LZ4FrameCompressor(
        block_size=block_size, block_linked=linked, compression_level=level,
        content_checksum=content_checksum, block_checksum=block_checksum, auto_flush=True,
    )
    frame = compressor.begin(len(data) if store_size else 0)
    block = block or len(data) or 1
    for start in range(0, len(data), block):
        frame += compressor.compress(data[start : start + block])
    frame += compressor.flush()
    return frame


def lz4_own_frame(data, block, block_checksum=False, content_checksum=False,
                  raw_blocks=(), store_size=False):
    """LZ4 frame from the model's own encoder, every offset within 8 KB."""
    frame = lz4_format.frame_header(
        block_checksum=block_checksum, content_checksum=content_checksum,
        content_size=len(data) if store_size else None,
    )
    for index, start in enumerate(range(0, len(data), block)):
        chunk = data[start : start + block]
        if index in raw_blocks:
            frame += lz4_format.block_packet(chunk, False, block_checksum)
        else:
            encoded = lz4_format.compress_block(chunk, data[:start])
            frame += lz4_format.block_packet(encoded, True, block_checksum)
    frame += lz4_format.end_packet(data if content_checksum else None)
    return frame


def library_decode(frame):
    if frame[:4] == lz4_format.MAGIC.to_bytes(4, "little"):
        return lz4.frame.decompress(frame)
    return zstandard.ZstdDecompressor().decompressobj().decompress(frame)


# Case assembly

class Case:
    def __init__(self, name, summary, required=()):
        self.name = name
        self.summary = summary
        self.required = list(required)
        self.phases = [{}]
        self.sequences = [[]]
        self.shuffled = [True]
        self.frames = {}
        self.unchecked = set()

    def phase(self, shuffle=True):
        """Start a phase. Packets of a phase that is not shuffled keep the order they were added in."""
        self.phases.append({})
        self.sequences.append([])
        self.shuffled.append(shuffle)

    def frame(self, stream, frame, content=None, library=True):
        """Add one well-formed frame and confirm the library decodes it. A frame that the library
        refuses is held to its built content instead."""
        decoded = library_decode(frame) if library else bytes(content)
        if content is not None and decoded != bytes(content):
            raise SystemExit(f"{self.name}: library output differs from the built content")
        self.frames.setdefault(stream, []).append(decoded)
        self.packets(stream, split_frames(frame))

    def packets(self, stream, packets, checked=True):
        if not checked:
            self.unchecked.add(stream)
        self.phases[-1].setdefault(stream, []).extend(packets)
        self.sequences[-1].extend((stream, packet) for packet in packets)

    def order(self, rng):
        """Interleave streams within each phase, keeping each stream's order."""
        arrival = []
        for phase, sequence, shuffle in zip(self.phases, self.sequences, self.shuffled):
            if not shuffle:
                arrival += sequence
                continue
            queues = {stream: list(packets) for stream, packets in phase.items()}
            while queues:
                streams = sorted(queues)
                weights = [len(queues[s]) for s in streams]
                stream = rng.choices(streams, weights)[0]
                arrival.append((stream, queues[stream].pop(0)))
                if not queues[stream]:
                    del queues[stream]
        return arrival


def run_case(case, rng):
    arrival = case.order(rng)
    engine = Engine()
    outputs = []
    for stream, packet in arrival:
        outputs += engine.accept(stream, packet)

    # Check the model against the library for streams of well-formed frames
    for stream, contents in case.frames.items():
        if stream in case.unchecked:
            continue
        produced = b"".join(p.data for p in outputs if p.stream == stream and not p.error)
        if produced != b"".join(contents):
            raise SystemExit(f"{case.name}: model and library differ on stream {stream}")

    counts = engine.counts
    missing = [key for key in case.required if counts[key] == 0]
    if missing:
        raise SystemExit(f"{case.name}: required modes missing: {', '.join(missing)}")

    input_text = []
    for stream, packet in arrival:
        input_text += input_lines(stream, packet)
    expected_text = []
    for packet in outputs:
        expected_text += output_lines(packet)
    header = f"// Generated by tests/cases/generate.py ({case.name}), do not edit"
    (OUTPUT / f"{case.name}.in.hex").write_text("\n".join([header] + input_text + [END_LINE]) + "\n")
    (OUTPUT / f"{case.name}.exp.hex").write_text("\n".join([header] + expected_text + [END_LINE]) + "\n")

    figures = Counter(counts)
    figures["input_packets"] = len(arrival)
    figures["input_beats"] = len(input_text)
    figures["expected_beats"] = len(expected_text)
    figures["streams"] = len({s for s, _ in arrival})
    figures["frames"] = counts["frames_zstd"] + counts["frames_lz4"]
    figures["error_status"] = engine.error_status
    meta = [figures[key] for key in META_FIELDS]
    (OUTPUT / f"{case.name}.meta.hex").write_text(header + "\n" + "".join(f"{value:08x}\n" for value in meta))
    report(case, figures)
    return figures


def report(case, counts):
    print(f"{case.name}: {case.summary}")
    print(f"  {counts['input_packets']} packets, {counts['input_beats']} input beats, "
          f"{counts['expected_beats']} expected beats, {counts['streams']} streams")
    groups = (
        ("blocks", ZSTD_BLOCK_KEYS + LZ4_BLOCK_KEYS),
        ("literals", LITERAL_KEYS),
        ("sequence tables", SEQUENCE_KEYS),
        ("totals", ["blocks", "sequences", "sequences_repeat_offset", "match_bytes",
                    "literals_huffman_bytes", "literals_four_stream", "output_bytes"]),
        ("errors", [f"error_{name.lower()}" for name in NAMES.values()] + ["dropped"]),
    )
    for title, keys in groups:
        shown = ", ".join(f"{key} {counts[key]}" for key in keys if counts[key])
        if shown:
            print(f"  {title}: {shown}")


# Cases

def case_zstd_traffic(rng):
    case = Case("zstd_traffic", "Library and hand-built Zstandard frames, a table frame on every slice",
                EVERY_ZSTD_MODE)
    settings = [
        # level, window log, block, checksum, content size, data, length
        (9, 12, None, False, False, "text", 3000),
        (3, 11, 1024, True, False, "records", 2500),
        (19, 13, 2048, True, True, "text", 3000),
        (5, 10, 256, False, False, "noise", 1000),
        (12, 13, 1000, True, False, "runs", 2000),
        (-3, 12, 1500, False, True, "records", 2000),
        (16, 11, 600, True, False, "text", 1800),
        (2, 12, 800, False, False, "mixed", 2400),
    ]
    frames = []
    for level, window_log, block, checksum, size, kind, length in settings:
        if kind == "text":
            data = text(rng, length)
        elif kind == "records":
            data = records(rng, length)
        elif kind == "noise":
            data = noise(rng, length)
        elif kind == "runs":
            data = b"".join(bytes([rng.randrange(256)]) * 1000 for _ in range(length // 1000))
        else:
            data = text(rng, length // 2) + noise(rng, 300) + b"\0" * 500 + records(rng, length // 2 - 800)
        frames.append((zstd_frame(data, level, window_log, block, checksum, size), data, True))
    frames += mode_frames(rng)

    # Every slice gets a table frame, and the other frames go to the slices with the least
    # content, one stream a slice, so that each slice holds two streams
    others = [[] for _ in range(8)]
    for frame in sorted(frames, key=lambda item: -len(item[1])):
        lightest = min(range(8), key=lambda k: sum(len(item[1]) for item in others[k]))
        others[lightest].append(frame)
    streams = rng.sample(range(64), 16)
    for slice_index in range(8):
        case.frame(streams[slice_index], *table_frame(rng))
    for slice_index in range(8):
        for frame, content, library in others[slice_index]:
            case.frame(streams[8 + slice_index], frame, content, library)
    headers_first(case, streams, shuffle_rest=True)
    return case


def code_sweep(rng, position, alphabet, offsets):
    """Commands that use every literal length code to 24 and every match length code to 42."""
    literal_lengths = [base + rng.randrange(1 << bits) for base, bits in LITERAL_LENGTH_CODES[:25]]
    match_lengths = [base + rng.randrange(1 << bits) for base, bits in MATCH_LENGTH_CODES[:43]]
    rng.shuffle(literal_lengths)
    rng.shuffle(match_lengths)
    literal_lengths += [rng.randint(0, 3) for _ in range(len(match_lengths) - len(literal_lengths))]
    commands = []
    for literal_length, match_length in zip(literal_lengths, match_lengths):
        literals = bytes(rng.choice(alphabet) for _ in range(literal_length))
        position += literal_length
        choices = [offset for offset in offsets if offset <= position]
        commands.append((literals, rng.choice(choices), match_length))
        position += match_length
    return commands


def table_frame(rng):
    """Frame with an eight-byte content size, a raw seed of 1.6 KB, so that the frame alone takes
    the slice's staging ring past its 128th entry, and a block of raw literals. Its next block has
    a Huffman tree of all 256 byte values, whose weight table has a less-than-one count, and uses
    every literal length code to 24 and every match length code to 42. Its offset table has
    accuracy 8, with one code over half the table, so that next states pass 255. A block that
    repeats two of its tables and a four-stream section of no literals follow. The library refuses four streams of fewer than six literals,
    so it checks the frame without that block, and the built content stands for the whole."""
    alphabet = b"etaoinshrdlu cmfwypvbgk"
    predefined = {"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}

    # Draw the sweep again until some weight occurs once, so that its count is less than one
    low = False
    while not low:
        builder = ZstdFrameBuilder(window_log=13, size_bytes=8)
        builder.raw(noise(rng, 1600))
        commands = [(text(rng, rng.randint(1, 20)), rng.randint(1, 1600), rng.randint(3, 40)) for _ in range(6)]
        builder.compressed(commands, b"", "raw", modes=predefined, new_offsets=True)
        offsets = list(range(13, 29)) * 3 + rng.sample(range(29, 1600), 12)
        commands = code_sweep(rng, len(builder.content), alphabet, offsets)
        builder.compressed(commands, b"", "huffman", 4, "fse_low",
                           {"literal_length": "fse", "offset": "fse_fine", "match_length": "fse"},
                           new_offsets=True, alphabet=bytes(range(256)))
        low = -1 in huffman.weight_counts(builder.huffman.weights, True)[1]

    # Repeat the literal length and match length tables, which the slice restores from the
    # descriptor when it has swapped in between
    offsets = [command[1] for command in commands]
    commands = [(text(rng, rng.randint(0, 12)), rng.choice(offsets), rng.randint(3, 50)) for _ in range(6)]
    builder.compressed(commands, b"", "treeless", 4,
                       {"literal_length": "repeat", "offset": "predefined", "match_length": "repeat"},
                       new_offsets=True)
    checked = library_decode(builder.frame())
    if checked != bytes(builder.content):
        raise SystemExit("zstd_traffic: library output differs from the built table frame")

    commands = [(b"", rng.choice(offsets), length) for length in (3, 7, 12, 20)]
    builder.compressed(commands, b"", "treeless", 4, modes=predefined, new_offsets=True)
    return builder.frame(), bytes(builder.content), False


def mode_frames(rng):
    """Hand-built frames that together use every block, literals and table mode."""
    words = vocabulary(rng, 120)
    frames = []

    # Every literals mode and table mode in one frame
    builder = ZstdFrameBuilder(window_log=12, checksum=True)
    history = b""

    def next_commands(length):
        nonlocal history
        data = text(rng, length, words)
        commands, trailing = find_commands(data, history)
        history += data
        return commands, trailing

    alphabet = bytes(range(32, 127))
    commands, trailing = next_commands(700)
    builder.compressed(commands, trailing, "huffman", 1, "direct", alphabet=alphabet, modes={
        "literal_length": "predefined", "offset": "predefined", "match_length": "predefined"})
    commands, trailing = next_commands(900)
    builder.compressed(commands, trailing, "treeless", 1, modes={
        "literal_length": "fse_wide", "offset": "fse_wide", "match_length": "fse_wide"})
    commands, trailing = next_commands(1500)
    builder.compressed(commands, trailing, "treeless", 4, modes={
        "literal_length": "repeat", "offset": "repeat", "match_length": "repeat"})
    commands, trailing = next_commands(1200)
    builder.compressed(commands, trailing, "huffman", 4, "fse", modes={
        "literal_length": "fse", "offset": "repeat", "match_length": "predefined"})
    commands, trailing = next_commands(800)
    builder.compressed(commands, trailing, "raw", modes={
        "literal_length": "predefined", "offset": "fse", "match_length": "repeat"})
    builder.rle(0x2E, 700)
    builder.raw(b"")
    builder.raw(text(rng, 300, words))
    history = bytes(builder.content)

    # RLE literals and RLE tables: every sequence has one literal and one code
    commands = [(b"=", 24, 35 + (index % 2)) for index in range(12)]
    builder.compressed(commands, b"==", "rle", modes={
        "literal_length": "rle", "offset": "rle", "match_length": "rle"}, new_offsets=True)
    builder.compressed([], text(rng, 200, words), "huffman", 4, "direct")
    frames.append((builder.frame(), bytes(builder.content), True))

    # Repeat offsets of every kind, with and without literals ahead
    builder = ZstdFrameBuilder(single_segment=True)
    seed = text(rng, 400, words)
    builder.raw(seed)
    commands = [
        (b"ab", 100, 8), (b"cd", 200, 6), (b"ef", 300, 5),
        (b"", 200, 4),
        (b"", 300, 4),
        (b"", 299, 5),
        (b"gh", 299, 7), (b"ij", 200, 4), (b"kl", 300, 6),
        (b"mn", 300, 3), (b"", 200, 9), (b"", 199, 4),
    ]
    builder.compressed(commands, b"end", "raw", modes={
        "literal_length": "predefined", "offset": "predefined", "match_length": "predefined"})
    frames.append((builder.frame(), bytes(builder.content), True))

    # Long sections: two-byte literal headers, 14-bit sizes and two-byte sequence counts
    builder = ZstdFrameBuilder(window_log=13, content_size=True)
    data = text(rng, 3000, words)
    commands, trailing = find_commands(data)
    builder.compressed(commands, trailing, "huffman", 4, "fse")
    builder.compressed([], noise(rng, 4200), "raw")
    data = bytes(builder.content[-3000:]) + text(rng, 2000, words)
    commands, trailing = find_commands(data[3000:], data[:3000])
    builder.compressed(commands, trailing, "raw", modes={
        "literal_length": "fse", "offset": "fse", "match_length": "fse"})
    frames.append((builder.frame(), bytes(builder.content), True))

    # Skewed literals for 11-bit codes, and a two-symbol code
    builder = ZstdFrameBuilder(window_log=11)
    skewed = bytearray(b"L")
    for symbol in range(11):
        skewed += bytes([65 + symbol]) * (1 << (10 - symbol))
    skewed = bytes(rng.sample(list(skewed), len(skewed)))
    builder.compressed([], skewed, "huffman", 4, "fse")
    builder.compressed([(bytes(rng.choice(b"xy") for _ in range(40)), 20, 30)], b"xyyx", "huffman", 1, "direct",
                       modes={"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"})
    frames.append((builder.frame(), bytes(builder.content), True))
    return frames


def case_lz4_traffic(rng):
    case = Case("lz4_traffic", "LZ4 frames from the library and the model's encoder, one on every slice",
                LZ4_BLOCK_KEYS)
    streams = [1, 8, 19, 27, 36, 44, 55, 63]
    settings = [
        # block, level, linked, block checksum, content checksum, size, block size, data, length
        (1024, 0, True, False, False, False, 0, "text", 3000),
        (2048, 9, False, True, True, True, 1, "records", 4000),
        (None, 16, True, False, True, False, 2, "text", 4000),
        (700, 3, True, True, False, True, 3, "mixed", 2800),
        (512, 0, False, False, False, False, 0, "noise", 1024),
        (None, 0, True, False, False, False, 0, "text", 0),
    ]
    for index, (block, level, linked, block_sum, content_sum, size, block_size, kind, length) in enumerate(settings):
        data = {"text": text, "records": records, "noise": noise, "mixed": mixed_data}[kind](rng, length)
        frame = lz4_library_frame(data, block, level, linked, block_sum, content_sum, size,
                                  LZ4_BLOCK_SIZES[block_size])
        case.frame(streams[index], frame, data)

    # Frames longer than the window, from the model's encoder. Pieces repeat at distances up to
    # 8 KB, so that matches reach far back with few literals.
    pieces = [text(rng, 700) for _ in range(3)]
    data = b"".join(rng.choice(pieces) + text(rng, 20) for _ in range(12))
    case.frame(streams[6], lz4_own_frame(data, 3000, True, True, raw_blocks=(2,)), data)
    data = records(rng, 4200) * 2
    case.frame(streams[7], lz4_own_frame(data, 4096, store_size=True), data)
    headers_first(case, streams, shuffle_rest=True)
    return case


def case_literals(rng):
    case = Case("literals", "Four-stream Huffman literal sections for the literal rate",
                ["literals_huffman_4", "literals_treeless_4"])
    builder = ZstdFrameBuilder(window_log=13)
    words = vocabulary(rng, 400, "etaoinshrdlucmfwypvbgkjqxzETAOINSHRDLU0123456789")
    builder.compressed([], text(rng, 6144, words), "huffman", 4, "fse", alphabet=bytes(range(32, 127)))
    builder.compressed([], text(rng, 2048, words), "treeless", 4)
    case.frame(0, builder.frame(), builder.content)
    return case


def random_commands(rng, count, position, alphabet, max_offset=2000):
    commands = []
    recent = []
    for _ in range(count):
        literal_count = rng.choice((0, 1, 1, 2)) if position else 8
        literals = bytes(rng.choice(alphabet) for _ in range(literal_count))
        position += len(literals)
        if recent and rng.random() < 0.25:
            offset = rng.choice(recent)
        else:
            offset = rng.randint(1, min(position, max_offset))
        offset = min(offset, position)
        length = rng.randint(3, 18)
        commands.append((literals, offset, length))
        recent = ([offset] + recent)[:3]
        position += length
    return commands


def case_sequences(rng):
    case = Case("sequences", "Short sequences back to back for the sequence rate",
                ["sequences", "literal_length_fse", "offset_fse", "match_length_fse"])
    builder = ZstdFrameBuilder(window_log=13, checksum=True)
    alphabet = b"etaoinshrdlu"
    for index in range(2):
        commands = random_commands(rng, 500, len(builder.content), alphabet)
        builder.compressed(commands, b"", "huffman", 4 if index % 2 else 1, "fse",
                           alphabet=alphabet)
    case.frame(0, builder.frame(), builder.content)
    return case


def case_workload(rng):
    case = Case("workload", "Full-width match copy on every slice, after the longest kind of swap",
                ["match_bytes", "literals_huffman_1", "huffman_direct", "offset_repeat"])
    streams = list(range(8))
    others = list(range(8, 16))
    tables = {"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}
    wide = {"literal_length": "fse_wide", "offset": "fse_wide", "match_length": "fse_wide"}
    words = vocabulary(rng, 80)
    alphabet = bytes(range(32, 127))
    packets = {}

    # Seed of 1 KB, a block with tables of its own, a short raw block, then 7 KB of long matches
    for stream in streams:
        builder = ZstdFrameBuilder(window_log=13)
        builder.raw(noise(rng, 1024))
        commands, trailing = find_commands(text(rng, 200, words), bytes(builder.content))
        builder.compressed(commands, trailing, "huffman", 4, "fse", alphabet=alphabet)
        builder.raw(noise(rng, 64))
        offsets = rng.sample([256, 320, 512, 640, 768, 896, 1024], 4)
        builder.compressed([(b"", offset, 1792) for offset in offsets], b"", "raw",
                           modes=tables, new_offsets=True)
        case.frames[stream] = [library_decode(builder.frame())]
        if case.frames[stream][0] != bytes(builder.content):
            raise SystemExit("workload: library output differs from the built content")
        packets[stream] = split_frames(builder.frame())

    # Beside each, a stream whose second block brings a new Huffman tree and repeats two FSE tables
    for stream in others:
        builder = ZstdFrameBuilder(window_log=12)
        history = b""
        for literals_mode, streams_count, tree, modes in (
                ("huffman", 4, "fse", wide),
                ("huffman", 1, "direct", {"literal_length": "repeat", "offset": "repeat", "match_length": "predefined"})):
            data = text(rng, 400, words)
            commands, trailing = find_commands(data, history)
            history += data
            builder.compressed(commands, trailing, literals_mode, streams_count, tree, modes, alphabet=alphabet)
        case.frames[stream] = [library_decode(builder.frame())]
        if case.frames[stream][0] != bytes(builder.content):
            raise SystemExit("workload: library output differs from the built content")
        packets[stream] = split_frames(builder.frame())

    # The other stream's second block comes after the slice has built tables for its own stream,
    # so that the swap to it restores its FSE tables while it builds the new tree. The slice then
    # swaps back, and its own stream is active with its history in the window when the match
    # blocks, the last packets, arrive together.
    case.phase(shuffle=False)
    order = [(s, 0) for s in streams + others] + [(s, 1) for s in others]
    order += [(s, part) for part in (1, 2) for s in streams] + [(s, 2) for s in others]
    order += [(s, part) for part in (3, 4) for s in streams]
    for stream, part in order:
        case.packets(stream, packets[stream][part : part + 1])
    return case


def long_history_frame(rng, length):
    """Zstandard frame whose matches reach up to 8 KB back across its blocks."""
    builder = ZstdFrameBuilder(window_log=13)
    builder.raw(text(rng, 1024))
    alphabet = b"etaoinshrdlu "
    while len(builder.content) < length:
        commands = []
        size = 0
        while size < 3000:
            literals = bytes(rng.choice(alphabet) for _ in range(rng.randint(0, 12)))
            position = len(builder.content) + size + len(literals)
            offset = rng.randint(1, min(position, 8192))
            match_length = rng.randint(20, 200)
            commands.append((literals, offset, match_length))
            size += len(literals) + match_length
        builder.compressed(commands, b"", "huffman", 4, "fse", alphabet=alphabet)
    return builder


def case_swap(rng):
    case = Case("swap", "Three streams on every slice, some with more history than the window",
                ["blocks_zstd_compressed", "blocks_lz4_compressed"])
    streams = rng.sample(range(64), 24)
    for index, stream in enumerate(streams):
        if index < 3:
            builder = long_history_frame(rng, 10000)
            case.frame(stream, builder.frame(), builder.content)
        elif index >= 16:
            data = records(rng, rng.randint(1000, 1800))
            case.frame(stream, lz4_own_frame(data, 1000), data)
        else:
            data = text(rng, rng.randint(1000, 1800))
            case.frame(stream, zstd_frame(data, rng.choice((3, 6, 9)), rng.choice((11, 12, 13)),
                                          rng.choice((700, 1000))), data)

    # Headers in stream order bind stream i to slice i mod 8 in a fresh engine
    headers = {stream: case.phases[0][stream][:1] for stream in streams}
    rest = {stream: case.phases[0][stream][1:] for stream in streams}
    case.phases[0] = {}
    case.sequences[0] = []
    case.shuffled[0] = False
    for stream in streams:
        case.packets(stream, headers[stream])
    case.phase()
    for stream in streams:
        case.packets(stream, rest[stream])
    return case


def swap_offset_counts(builder, described, repeating):
    """Offset counts of accuracy 6 over all 32 codes, for a table that the described block brings
    and the repeating block reuses. Codes 24, 26 and 28 are at -1, so the last saved row of the
    table holds eight fields ahead of four of padding. The repeating block's most used code of 2 or
    more is at -1 too and takes the top position, which a restore that loses codes 24 to 31 gives
    to another code. Such a code carries extra bits, so a wrong symbol there also throws off the
    rest of the block."""
    trial = copy.deepcopy(builder)
    predefined = {"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}
    trial.compressed(*described, "raw", modes=predefined)
    trial.compressed(*repeating, "raw", modes=dict(predefined, offset="fse"))
    used = trial.tables["offset"].counts
    low = max(range(2, len(used)), key=lambda code: used[code])
    assert used[low] > 0, "the repeating block sends no new offset"

    # Scale the repeating block's codes over all 32, then move the low code's share to the largest
    frequencies = [1 + abs(count) for count in used] + [1] * (32 - len(used))
    counts = fse.normalize(frequencies, 6)
    largest = max(range(32), key=lambda code: counts[code] if code != low else 0)
    counts[largest] += counts[low] - 1
    for code in (low, 24, 26, 28):
        counts[code] = -1
    return counts


def case_swap_tables(rng):
    case = Case("swap_tables", "Two streams on every slice whose blocks reuse the last tables",
                ["literals_treeless_1", "literal_length_repeat",
                 "offset_repeat", "match_length_repeat", "sequences_repeat_offset"])
    streams = rng.sample(range(64), 16)
    words = vocabulary(rng, 80)
    packets = {}
    wide = {"literal_length": "fse_wide", "offset": "fse_wide", "match_length": "fse_wide"}
    block_modes = [
        ("huffman", 4, "fse", wide),
        ("treeless", 1, "fse", {"literal_length": "repeat", "offset": "fse", "match_length": "repeat"}),
        ("huffman", 1, "direct", {"literal_length": "repeat", "offset": "repeat", "match_length": "predefined"}),
    ]
    for stream in streams:
        history = b""
        blocks = []
        for _ in block_modes:
            data = text(rng, 400, words)
            blocks.append(find_commands(data, history))
            history += data

        # Build the blocks, the second with an offset table of every code
        builder = ZstdFrameBuilder(window_log=12)
        for index, ((commands, trailing), (literals_mode, stream_count, tree, modes)) in enumerate(zip(blocks, block_modes)):
            counts = None
            if index == 1:
                counts = {"offset": swap_offset_counts(builder, blocks[1], blocks[2])}
            builder.compressed(commands, trailing, literals_mode, stream_count, tree, modes,
                               alphabet=bytes(range(32, 127)), counts=counts)
        packets[stream] = split_frames(builder.frame())
        decoded = library_decode(builder.frame())
        if decoded != bytes(builder.content):
            raise SystemExit("swap_tables: library output differs from the built content")
        case.frames[stream] = [decoded]

    # Headers in order, then one block of every stream in turn
    case.phase(shuffle=False)
    for part in range(len(block_modes) + 1):
        for stream in streams:
            case.packets(stream, packets[stream][part : part + 1])
    return case


def headers_first(case, streams, shuffle_rest=False):
    """Send every stream's frame header segment in the given order, then the rest. In a fresh
    engine the i-th stream then binds to slice i mod 8."""
    packets = {stream: case.phases[-1].pop(stream) for stream in streams}
    assert not case.phases[-1], "every stream of the phase must be listed"
    case.sequences[-1] = []
    case.shuffled[-1] = False
    for stream in streams:
        case.packets(stream, packets[stream][:1])
    case.phase(shuffle=shuffle_rest)
    for stream in streams:
        case.packets(stream, packets[stream][1:])


def case_offsets(rng):
    case = Case("offsets", "Every offset from 1 to 128 at several lengths, on every slice",
                ["sequences", "blocks_lz4_compressed"])

    # Slice k takes the offsets k + 1, k + 9, and so on, in a Zstandard and an LZ4 frame
    zstd_streams = list(range(8))
    lz4_streams = list(range(8, 16))
    for slice_index in range(8):
        offsets = range(slice_index + 1, 129, 8)
        builder = ZstdFrameBuilder(window_log=13)
        builder.raw(noise(rng, 256))
        commands = []
        for offset in offsets:
            for length in (3, 8, 31, 32, 33, 64, 97):
                commands.append((noise(rng, rng.randint(1, 3)), offset, length))

            # Source inside the literals just written
            commands.append((noise(rng, offset), offset, 40))
        builder.compressed(commands, b"", "huffman", 4, "fse", new_offsets=True)
        case.frame(zstd_streams[slice_index], builder.frame(), builder.content)

        # The same offsets with four-byte minimum matches, ending with 16 literals as LZ4 asks
        content = bytearray(noise(rng, 200))
        block = bytearray()
        for offset in offsets:
            for length in (4, 32, 33, 64):
                literals = noise(rng, rng.randint(0, 2))
                block += lz4_format.write_sequence(literals, offset, length)
                content += literals
                for _ in range(length):
                    content.append(content[-offset])
        tail = noise(rng, 16)
        block += lz4_format.write_sequence(tail)
        content += tail
        frame = lz4_format.frame_header()
        frame += lz4_format.block_packet(bytes(content[:200]), compressed=False)
        frame += lz4_format.block_packet(bytes(block))
        frame += lz4_format.end_packet()
        case.frame(lz4_streams[slice_index], frame, content)
    headers_first(case, zstd_streams + lz4_streams)
    return case


def case_frame_boundary(rng):
    case = Case("frame_boundary", "Frame boundaries, empty frames and empty blocks",
                ["frames_zstd", "frames_lz4", "blocks_zstd_raw"])
    for stream in (5, 6, 7):
        for index in range(6):
            kind = (index + stream) % 3
            if index == 2:
                data = b""
            elif index == 3:
                data = text(rng, 1500)
            else:
                data = text(rng, rng.randint(40, 600))
            if kind == 0:
                frame = zstd_frame(data, 3, 13, None, stream % 2 == 0, index % 2 == 0)
            elif kind == 1:
                frame = lz4_library_frame(data, None, 0, True, False, index % 2 == 1, index % 2 == 0)
            else:
                builder = ZstdFrameBuilder(window_log=13, checksum=True)
                builder.raw(b"")
                builder.raw(data[:100])
                builder.raw(b"")
                if len(data) > 100:
                    commands, trailing = find_commands(data[100:], data[:100])
                    builder.compressed(commands, trailing, "huffman", 4)
                builder.raw(b"")
                frame = builder.frame()
            case.frame(stream, frame, data)
    return case


def error_scenarios(rng):
    """Each scenario: (name, packets, expected error codes in order)."""
    scenarios = []
    good = text(rng, 900)

    def good_frame():
        return split_frames(zstd_frame(good[:400], 3, 12, 200, True))

    def builder_packets(builder):
        return split_frames(builder.frame())

    # CORRUPT: raw block packets one byte long and one byte short. The blocks take 63 beats,
    # so that the slice reads the block header before the packet is whole.
    builder = ZstdFrameBuilder(window_log=12)
    builder.raw(b"A" * 2000)
    builder.raw(b"B" * 2000)
    packets = builder_packets(builder)
    scenarios.append(("block packet longer than its header",
                      [packets[0], packets[1] + b"X", packets[2]] + good_frame(), [1]))
    scenarios.append(("block packet shorter than its header",
                      [packets[0], packets[1][:-1], packets[2]] + good_frame(), [1]))

    # CORRUPT: a compressed block of 8,192 bytes, which with its header fills the staging ring
    # exactly, and a last beat of ten bytes over its header that the ring must drop
    builder = ZstdFrameBuilder(window_log=13)
    builder.compressed([], bytes((7 * i) & 0xFF for i in range(8188)), "raw")
    packets = builder_packets(builder)
    assert len(packets[1]) == 8195
    scenarios.append(("block packet over its header behind a full ring",
                      [packets[0], packets[1] + bytes(10)] + good_frame(), [1]))

    # CORRUPT: block over the maximum size of a 1 KB window
    builder = ZstdFrameBuilder(window_log=10)
    builder.raw(noise(rng, 1500))
    scenarios.append(("block over the block maximum size", builder_packets(builder) + good_frame(), [1]))

    # CORRUPT: damaged Huffman stream, after an earlier good block
    builder = ZstdFrameBuilder(window_log=12)
    builder.raw(good[:300])
    builder.compressed([], good[300:700], "huffman", 1, "direct")
    packets = builder_packets(builder)
    damaged = bytearray(packets[2])
    damaged[-2] = 0
    scenarios.append(("Huffman stream without its end marker", packets[:2] + [bytes(damaged)] + good_frame(), [1]))

    # CORRUPT: FSE-compressed Huffman tree of one weight symbol with the whole table. Its states
    # read no bits, so the weight stream never runs out and only the limit of 255 weights ends it.
    weight_stream = bytes([0x00, 0x00, 0x00, 0x01])
    description = fse.write_counts([0, 32], 5) + weight_stream
    literal_stream = bytes([0x5A, 0x80])
    section = huffman_literals_header(2, 1, 64, 1 + len(description) + len(literal_stream))
    body = section + bytes([len(description)]) + description + literal_stream + bytes([0x00])
    builder = ZstdFrameBuilder(window_log=12)
    builder.raw(good[:200])
    builder.blocks.append((2, body, len(body)))
    scenarios.append(("Huffman tree of more than 255 weights", builder_packets(builder) + good_frame(), [1]))

    # CORRUPT: three-byte sequence count and RLE tables that leave no byte for the bitstream.
    # A decoder that places the bitstream two bytes early reads the RLE symbols as one and then
    # decodes 32,512 sequences without history.
    body = bytes([0x00]) + bytes([0xFF, 0x00, 0x00, 0x54, 0x00, 0x00, 0x01])
    builder = ZstdFrameBuilder(window_log=12)
    builder.blocks.append((2, body, len(body)))
    scenarios.append(("three-byte sequence count with no bitstream", builder_packets(builder) + good_frame(), [1]))

    # CORRUPT: sequence bitstreams that fail in a block of Huffman literals. The decoder must still
    # take the literals that no sequence took from the Huffman decoder, which otherwise waits on
    # its full literal queue and never ends the block, so that the good frame behind never comes.
    # The first has no end marker, so all 442 literals are left; the second has a byte too many
    # ahead of its bitstream, so both sequences decode and the 400 literals after them are left.
    for name, damage in (("sequence bitstream without its end marker, Huffman literals", "marker"),
                         ("sequence bitstream with bits left over, Huffman literals", "extra")):
        builder = ZstdFrameBuilder(window_log=12)
        builder.raw(good[:100])
        body = bytearray(builder.compressed(
            [(good[400:440], 10, 20), (good[440:442], 30, 8)], good[442:842], "huffman", new_offsets=True,
            modes={"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}))
        header = int.from_bytes(body[:3], "little")
        assert header & 0xF == 0x6, "four Huffman streams with 10-bit sizes"
        bitstream = 3 + (header >> 14) + 2
        assert body[bitstream - 2:bitstream] == bytes([2, 0]), "two sequences, predefined tables"
        if damage == "marker":
            body[-1] = 0
        else:
            body[bitstream:bitstream] = bytes([0x00])
        builder.blocks[-1] = (2, bytes(body), len(body))
        scenarios.append((name, builder_packets(builder) + good_frame(), [1]))

    # CORRUPT: a block of Huffman literals in one stream (40 literals over 12 symbols) whose last
    # sequence ends at the last literal, with a byte too many ahead of its bitstream, so that 8 bits
    # are left over once both sequences are read. The last sequence is held until the block's
    # checks are done, and its 30 literals must still be taken from the Huffman decoder. An RLE
    # last block, which the stream drops, and a new frame of one raw block follow.
    literals = b"the hot sea at noon; a neat tooth or ice"
    assert len(literals) == 40 and len(set(literals)) == 12
    builder = ZstdFrameBuilder(window_log=13)
    builder.raw(good[:100])
    body = bytearray(builder.compressed(
        [(literals[:10], 5, 20), (literals[10:], 40, 8)], b"", "huffman", 1, new_offsets=True,
        modes={"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}))
    header = int.from_bytes(body[:3], "little")
    assert header & 0xF == 0x2, "one Huffman stream, size format 0"
    assert (header >> 4) & 0x3FF == 40
    bitstream = 3 + (header >> 14) + 2
    assert body[bitstream - 2:bitstream] == bytes([2, 0]), "two sequences, predefined tables"
    body[bitstream:bitstream] = bytes([0x00])
    builder.blocks[-1] = (2, bytes(body), len(body))
    builder.rle(0x41, 9)
    following = ZstdFrameBuilder(window_log=13)
    following.raw(good[100:130])
    scenarios.append(("held last sequence and bits left over, Huffman literals",
                      builder_packets(builder) + builder_packets(following), [1]))

    # CORRUPT: the same block with 38 literals and a bitstream 7 bits short. The last sequence
    # (28 literals, offset 29, match 8) reads 7 extra bits, all zero, from the start of its
    # bitstream, and these are cut off, so that the bitstream runs out inside the held last
    # sequence and its values stay the same.
    builder = ZstdFrameBuilder(window_log=13)
    builder.raw(good[:100])
    body = bytearray(builder.compressed(
        [(literals[:10], 5, 20), (literals[10:38], 29, 8)], b"", "huffman", 1, new_offsets=True,
        modes={"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}))
    header = int.from_bytes(body[:3], "little")
    bitstream = 3 + (header >> 14) + 2
    assert body[bitstream - 2:bitstream] == bytes([2, 0]), "two sequences, predefined tables"
    bits = int.from_bytes(body[bitstream:], "little")
    assert bits & 0x7F == 0, "the last sequence's extra bits are zero"
    bits >>= 7
    body[bitstream:] = bits.to_bytes((bits.bit_length() + 7) // 8, "little")
    builder.blocks[-1] = (2, bytes(body), len(body))
    builder.rle(0x41, 9)
    following = ZstdFrameBuilder(window_log=13)
    following.raw(good[130:160])
    scenarios.append(("bitstream short inside a held last sequence, Huffman literals",
                      builder_packets(builder) + builder_packets(following), [1]))

    # CORRUPT: LZ4 token cut short, after some output
    data = text(rng, 600)
    encoded = lz4_format.compress_block(data)
    cut = encoded[: len(encoded) - 10]
    frame_header = lz4_format.frame_header()
    scenarios.append(("LZ4 block cut inside a sequence",
                      [frame_header, lz4_format.block_packet(cut), lz4_format.end_packet()] + good_frame(), [1]))

    # CORRUPT: LZ4 block over its 64 KB maximum
    oversized = (65537).to_bytes(4, "little") + bytes(65537)
    scenarios.append(("LZ4 block over its maximum size",
                      [frame_header, oversized, lz4_format.end_packet()] + good_frame(), [1]))

    # WINDOW: 16 KB window, and a single-segment frame of 9,000 bytes
    packets = split_frames(zstd_frame(text(rng, 6000), 3, 14, 3000))
    scenarios.append(("window of 16 KB", packets + good_frame(), [2]))
    builder = ZstdFrameBuilder(single_segment=True)
    builder.rle(0x5A, 4500)
    builder.rle(0xA5, 4500)
    scenarios.append(("single-segment window of 9,000 bytes", builder_packets(builder) + good_frame(), [2]))

    # OFFSET: before the frame start, mid-block
    # The builder is given a longer history than the frame has, so that it writes the bad offset
    forged = ZstdFrameBuilder(window_log=12)
    forged.raw(b"0123456789" * 10)
    forged.content = bytearray(b"0123456789" * 40)
    forged.compressed([(b"abc", 50, 20), (b"de", 300, 10)], b"", "raw", new_offsets=True,
                      modes={"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"})
    packets = split_frames(forged.frame())
    scenarios.append(("Zstandard offset before the frame start", packets + good_frame(), [3]))

    # OFFSET: LZ4 offset over 8,192 bytes with 9 KB of history, made of a run that one match copies
    history = lz4_format.write_sequence(noise(rng, 16), 16, 4484) + lz4_format.write_sequence(noise(rng, 8))
    far = lz4_format.write_sequence(b"q", 8200, 40) + lz4_format.write_sequence(noise(rng, 8))
    scenarios.append(("LZ4 offset over 8,192 bytes",
                      [frame_header, lz4_format.block_packet(history), lz4_format.block_packet(history),
                       lz4_format.block_packet(far), lz4_format.end_packet()] + good_frame(), [3]))
    near = lz4_format.write_sequence(b"qq", 50, 10) + lz4_format.write_sequence(noise(rng, 8))
    scenarios.append(("LZ4 offset before the frame start",
                      [frame_header, lz4_format.block_packet(near), lz4_format.end_packet()] + good_frame(), [3]))

    # UNSUPPORTED: dictionary ID, skippable frame, unknown magic, reserved bits
    builder = ZstdFrameBuilder(window_log=12, dictionary_id=0x1234)
    builder.raw(b"dictionary")
    scenarios.append(("dictionary ID", builder_packets(builder) + good_frame(), [4]))
    skippable = (0x184D2A53).to_bytes(4, "little") + (16).to_bytes(4, "little") + bytes(16)
    scenarios.append(("skippable frame", [skippable] + good_frame(), [4]))
    legacy = (0xFD2FB527).to_bytes(4, "little") + bytes([0x00, 0x58])
    scenarios.append(("unknown magic number", [legacy] + good_frame(), [4]))
    builder = ZstdFrameBuilder(window_log=12, reserved_bit=True)
    builder.raw(b"reserved")
    scenarios.append(("reserved frame header bit", builder_packets(builder) + good_frame(), [4]))
    reserved_block = (1 | (3 << 1) | (5 << 3)).to_bytes(3, "little") + bytes(5)
    scenarios.append(("reserved block type", good_frame()[:1] + [reserved_block] + good_frame(), [4]))
    lz4_dictionary = bytearray(lz4_format.frame_header())
    lz4_dictionary[4] |= 0x01
    lz4_dictionary[6:6] = (77).to_bytes(4, "little")
    scenarios.append(("LZ4 dictionary ID", [bytes(lz4_dictionary), lz4_format.end_packet()] + good_frame(), [4]))

    # SEQUENCE: a block with no frame, and a block after the last block
    packets = good_frame()
    scenarios.append(("block with no open frame", packets[1:2] + good_frame(), [5]))
    scenarios.append(("block after the frame's last block", packets + packets[1:2] + good_frame(), [5]))

    # Drop rule: everything up to the next frame header gives nothing
    builder = ZstdFrameBuilder(window_log=12)
    builder.raw(good[:100])
    builder.raw(good[100:200])
    builder.raw(good[200:300])
    packets = builder_packets(builder)
    scenarios.append(("blocks dropped after an error",
                      [packets[0], packets[1][:-1], packets[2], packets[3], packets[2]] + good_frame(), [1]))
    return scenarios


def case_errors(rng):
    case = Case("errors", "One stream per error and its recovery",
                ["error_corrupt", "error_window", "error_offset", "error_unsupported", "error_sequence"])
    scenarios = error_scenarios(rng)
    streams = rng.sample(range(64), len(scenarios))
    for stream, (name, packets, codes) in zip(streams, scenarios):
        engine = Engine()
        results = []
        for packet in packets:
            results += engine.accept(stream, packet)
        errors = [p.error for p in results if p.error]
        if errors != codes:
            raise SystemExit(f"errors: scenario '{name}' gives {errors}, not {codes}")
        case.packets(stream, packets, checked=False)
    return case


def lz4_runs_block(rng, size):
    """Compressed LZ4 block of exactly size bytes: runs of 200 literals, each followed by a 4-byte
    match, and a closing run of literals. Returns the block and its content."""
    block = bytearray()
    content = bytearray()

    def add(literal_count, match):
        literals = noise(rng, literal_count)
        content.extend(literals)
        if not match:
            block.extend(lz4_format.write_sequence(literals))
            return
        offset = rng.randint(1, min(len(content), 8192))
        block.extend(lz4_format.write_sequence(literals, offset, 4))
        for _ in range(4):
            content.append(content[-offset])

    # A run takes 204 bytes, and a closing run of 15 to 269 literals takes two bytes more than its literals
    while size - len(block) > 420:
        add(200, True)
    if size - len(block) > 271:
        add(size - len(block) - 154, True)
    add(size - len(block) - 2, False)
    assert len(block) == size
    return bytes(block), bytes(content)


def in_order(case):
    """Keep the packets in the order they are added."""
    case.shuffled[-1] = False


def case_lz4_large_block(rng):
    case = Case("lz4_large_block", "Compressed LZ4 blocks of 16 KB of data and more, one frame a stream",
                ["blocks_lz4_compressed"])
    in_order(case)

    # Block maximum 256 KB, so that every size here is legal
    for stream, size in enumerate((16383, 16384, 16385, 40000, 65536)):
        block, content = lz4_runs_block(rng, size)
        frame = lz4_format.frame_header(block_size_code=5) + lz4_format.block_packet(block) + lz4_format.end_packet()
        case.frame(stream, frame, content)
    return case


def case_zstd_window_block(rng):
    case = Case("zstd_window_block", "Compressed Zstandard blocks of 8,190 to 8,192 content bytes in 8 KB windows",
                ["blocks_zstd_compressed"])
    in_order(case)

    # Raw literals and no sequences: the literals header takes 3 bytes and the sequence count 1.
    # The last frame carries a content checksum behind its block.
    for stream, (count, checksum) in enumerate(((8186, False), (8187, False), (8188, False), (8188, True))):
        builder = ZstdFrameBuilder(window_log=13, checksum=checksum)
        builder.compressed([], noise(rng, count), "raw")
        case.frame(stream, builder.frame(), builder.content)
    return case


def case_oversize_packet(rng):
    case = Case("oversize_packet", "Packets longer than their headers by more than the staging ring",
                ["error_corrupt"])
    in_order(case)
    zstd_header = ZstdFrameBuilder(window_log=13).header()
    lz4_header = lz4_format.frame_header()
    text_data = text(rng, 600)

    # Frame header segments, then blocks, each with the extra bytes behind it
    builder = ZstdFrameBuilder(window_log=13)
    builder.raw(noise(rng, 100))
    builder.rle(0x3C, 500)
    commands, trailing = find_commands(text_data)
    builder.compressed(commands, trailing, "huffman", 4)
    raw, rle, compressed = split_frames(builder.frame())[1:4]
    lz4_block = lz4_format.block_packet(lz4_format.compress_block(text_data))
    lz4_stored = lz4_format.block_packet(noise(rng, 100), compressed=False)
    forms = [
        [lz4_header + noise(rng, 8200)],
        [zstd_header + noise(rng, 8200)],
        [zstd_header, raw + noise(rng, 9000)],
        [zstd_header, rle + noise(rng, 9000)],
        [zstd_header, compressed + noise(rng, 9000)],
        [lz4_header, lz4_block + noise(rng, 9000)],
        [lz4_header, lz4_stored, lz4_format.end_packet() + noise(rng, 9000)],
    ]

    # Behind each, a block that the failed stream drops and a good frame that it decodes
    for stream, packets in enumerate(forms):
        packets.append(raw)
        good = text(rng, rng.randint(50, 300))
        packets += split_frames(zstd_frame(good, 3, 13))
        case.packets(stream, packets, checked=False)
    return case


def lz4_token_block(rng, history, tokens, match_lengths, literal_counts=(0, 1)):
    """LZ4 block of tokens with a run of literals within literal_counts and a match at an offset
    of 1 to 90, closed by a token of 12 literals. Adds its content to history."""
    block = bytearray()
    for _ in range(tokens):
        literals = noise(rng, rng.randint(*literal_counts))
        offset = rng.randint(1, 90)
        length = rng.choice(match_lengths)
        block += lz4_format.write_sequence(literals, offset, length)
        history += literals
        for _ in range(length):
            history.append(history[-offset])
    tail = noise(rng, 12)
    block += lz4_format.write_sequence(tail)
    history += tail
    return lz4_format.block_packet(bytes(block))


def case_lz4_token_rate(rng):
    case = Case("lz4_token_rate", "LZ4 blocks of 1,500 and 300 short tokens, with short and 20-byte matches",
                ["blocks_lz4_compressed"])
    in_order(case)

    # A frame for each match length: a stored block of 100 bytes, then blocks of 1,500 and 300 tokens
    for stream, match_lengths in enumerate(((4, 5), (20,))):
        content = bytearray(noise(rng, 100))
        frame = lz4_format.frame_header() + lz4_format.block_packet(bytes(content), compressed=False)
        for tokens in (1500, 300):
            frame += lz4_token_block(rng, content, tokens, match_lengths)
        frame += lz4_format.end_packet()
        case.frame(stream, frame, content)
    return case


def case_lz4_literal_rate(rng):
    case = Case("lz4_literal_rate", "LZ4 blocks of 1,000 and 200 tokens with runs of 2 to 20 literals",
                ["blocks_lz4_compressed"])
    in_order(case)

    # A frame for each literal range: a stored block of 8,192 bytes, then blocks of 1,000 and 200 tokens
    for stream, literal_counts in enumerate(((2, 8), (9, 14), (15, 20))):
        content = bytearray(noise(rng, 8192))
        frame = lz4_format.frame_header() + lz4_format.block_packet(bytes(content), compressed=False)
        for tokens in (1000, 200):
            frame += lz4_token_block(rng, content, tokens, (4, 5), literal_counts)
        frame += lz4_format.end_packet()
        case.frame(stream, frame, content)
    return case


def lz4_run_block(rng, length, tokens):
    """LZ4 block of tokens that each carry a run of length random literals and a 4-byte match at
    an offset of 1 to 8,192, closed by a run of the same length. Returns the block and its content."""
    block = bytearray()
    content = bytearray()
    for _ in range(tokens):
        literals = noise(rng, length)
        content += literals
        offset = rng.randint(1, min(len(content), 8192))
        block += lz4_format.write_sequence(literals, offset, 4)
        for _ in range(4):
            content.append(content[-offset])
    tail = noise(rng, length)
    block += lz4_format.write_sequence(tail)
    content += tail
    return bytes(block), bytes(content)


def case_lz4_long_literals(rng):
    case = Case("lz4_long_literals", "LZ4 blocks of literal runs of 8, 9, 4,095, 4,096 and 4,097 bytes, one length a stream",
                ["blocks_lz4_compressed"])
    in_order(case)

    # Runs of up to 8 literals and of 9 to 4,096 took different paths in the decoder, and longer
    # runs go out in ring chunks. The long blocks are 20 KB, so that they pass the ring pointers' wrap.
    for stream, (length, tokens) in enumerate(((8, 300), (9, 300), (4095, 4), (4096, 4), (4097, 4))):
        block, content = lz4_run_block(rng, length, tokens)
        frame = lz4_format.frame_header() + lz4_format.block_packet(block) + lz4_format.end_packet()
        case.frame(stream, frame, content)
    return case


# Tables of every symbol but one at -1: field, accuracy, symbols, count of the other symbol, the
# codes that it is drawn from, which the blocks use often, and the longest match. Matches reach
# 42 bytes (code 35) with the accuracy-6 match length table, because only codes 32 to 35 follow
# the last cell of its other symbol.
LOW_SYMBOL_TABLES = [
    ("match_length", 5, 27, 6, 27, 29),
    ("match_length", 6, 53, 12, 36, 42),
    ("offset", 5, 32, 1, 12, 29),
    ("literal_length", 5, 32, 1, 16, 29),
    ("literal_length", 6, 36, 29, 16, 29),
]


def short_match_commands(rng, size, alphabet, longest):
    """Commands of exactly size content bytes: 60 to 150 sequences with matches of 3 to longest
    bytes inside the block, a quarter of them at a recent offset, and the literals cut at random
    between the sequences and the tail."""
    count = rng.randint(60, 150)
    lengths = [rng.randint(3, longest) for _ in range(count)]
    while sum(lengths) > size - 200:
        index = rng.randrange(count)
        lengths[index] = rng.randint(3, lengths[index])

    # Literal runs, the first of at least one byte so that the first match has a source
    budget = size - sum(lengths)
    cuts = sorted(rng.choices(range(budget + 1), k=count))
    runs = [high - low for low, high in zip([0] + cuts, cuts + [budget])]
    if runs[0] == 0:
        runs[runs.index(max(runs))] -= 1
        runs[0] = 1

    commands = []
    recent = []
    position = 0
    for run, length in zip(runs, lengths):
        position += run
        choices = [offset for offset in recent if offset <= position]
        if choices and rng.random() < 0.25:
            offset = rng.choice(choices)
        else:
            offset = rng.randint(1, position)
        commands.append((bytes(rng.choice(alphabet) for _ in range(run)), offset, length))
        recent = ([offset] + recent)[:3]
        position += length
    trailing = bytes(rng.choice(alphabet) for _ in range(runs[-1]))
    return commands, trailing


def case_fse_low_symbols(rng):
    case = Case("fse_low_symbols", "Frames whose FSE table has every symbol but one at -1, repeated in the next block",
                ["literal_length_fse", "literal_length_repeat", "offset_fse", "offset_repeat",
                 "match_length_fse", "match_length_repeat"])
    in_order(case)
    alphabet = b"etaoinshrdlu cmfwyp"

    # Stream 8t + m carries mix m of table t, two blocks of 2,500 bytes in an 8 KB window
    for table, (field, accuracy, symbols, other, codes, longest) in enumerate(LOW_SYMBOL_TABLES):
        assert symbols - 1 + other == 1 << accuracy
        for mix in range(8):
            counts = [-1] * symbols
            counts[rng.randrange(codes)] = other
            builder = ZstdFrameBuilder(window_log=13)
            for mode in ("fse", "repeat"):
                modes = {"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}
                modes[field] = mode
                commands, trailing = short_match_commands(rng, 2500, alphabet, longest)
                builder.compressed(commands, trailing, rng.choice(("raw", "huffman")), 4, modes=modes,
                                   counts={field: counts})
            case.frame(8 * table + mix, builder.frame(), builder.content)

    # Streams 40 to 47 share the slices with the frames above. Each of their five blocks describes
    # its own Huffman tree and all three FSE tables, so it evicts the tables of the frame that it
    # follows on the slice, and that frame's repeating block must restore them from the descriptor.
    for other in range(8):
        builder = ZstdFrameBuilder(window_log=13)
        for _ in LOW_SYMBOL_TABLES:
            commands, trailing = short_match_commands(rng, 800, alphabet, 29)
            builder.compressed(commands, trailing, "huffman", 4)
        case.frame(8 * len(LOW_SYMBOL_TABLES) + other, builder.frame(), builder.content)
    return case


CASES = [
    case_zstd_traffic, case_lz4_traffic, case_literals, case_sequences, case_swap,
    case_swap_tables, case_offsets, case_frame_boundary, case_errors, case_workload,
    case_lz4_large_block, case_zstd_window_block, case_oversize_packet, case_lz4_token_rate,
    case_lz4_literal_rate, case_lz4_long_literals, case_fse_low_symbols,
]


def main():
    names = sys.argv[1:]
    for index, make in enumerate(CASES):
        rng = random.Random(SEED * 100 + index)
        case = make(rng)
        if names and case.name not in names:
            continue
        run_case(case, rng)
    print("all cases written")


if __name__ == "__main__":
    main()
