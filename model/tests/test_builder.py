"""Hand-built frames against the zstandard package"""

import random

import pytest
import zstandard

import generate
from model import Engine
from model.packets import split_frames
from model.zstd_encoder import ZstdFrameBuilder, find_commands
from model import fse, huffman

PREDEFINED = {"literal_length": "predefined", "offset": "predefined", "match_length": "predefined"}


def library(frame):
    return zstandard.ZstdDecompressor().decompressobj().decompress(frame)


def model(frame):
    engine = Engine()
    output = b""
    for packet in split_frames(frame):
        for result in engine.accept(0, packet):
            assert result.error == 0, result
            output += result.data
    return output, engine.counts


def check(builder):
    frame = builder.frame()
    assert library(frame) == bytes(builder.content)
    output, counts = model(frame)
    assert output == bytes(builder.content)
    return counts


@pytest.mark.parametrize("mode", ["raw", "rle_free", "huffman", "treeless"])
@pytest.mark.parametrize("streams", [1, 4])
def test_literal_modes(mode, streams):
    rng = random.Random(hash((mode, streams)) & 0xFFFF)
    builder = ZstdFrameBuilder(window_log=12, checksum=True)
    words = generate.vocabulary(rng, 60)
    first = generate.text(rng, 600, words)
    commands, trailing = find_commands(first)
    builder.compressed(commands, trailing, "huffman", streams, "direct", alphabet=bytes(range(32, 127)))
    second = generate.text(rng, 700, words)
    commands, trailing = find_commands(second, first)
    literal_mode = "huffman" if mode == "rle_free" else mode
    builder.compressed(commands, trailing, literal_mode, streams, "fse")
    counts = check(builder)
    assert counts["sequences"] > 0


@pytest.mark.parametrize("literal_length", ["predefined", "rle", "fse", "repeat"])
@pytest.mark.parametrize("offset", ["predefined", "rle", "fse", "repeat"])
@pytest.mark.parametrize("match_length", ["predefined", "rle", "fse", "repeat"])
def test_sequence_modes(literal_length, offset, match_length):
    builder = ZstdFrameBuilder(window_log=11)
    builder.raw(bytes(range(256)))
    builder.compressed([(b"ab", 100, 40), (b"cd", 100, 41)], b"", "raw", modes={
        "literal_length": "fse_wide", "offset": "fse_wide", "match_length": "fse_wide"}, new_offsets=True)
    modes = {"literal_length": literal_length, "offset": offset, "match_length": match_length}
    commands = [(b"xy", 64, 35 + (index % 2)) for index in range(9)]
    builder.compressed(commands, b"z", "raw", modes=modes, new_offsets=True)
    counts = check(builder)
    for name, mode in modes.items():
        assert counts[f"{name}_{mode}"] >= 1


def test_repeat_offsets_every_kind():
    builder = ZstdFrameBuilder(single_segment=True)
    builder.raw(bytes(range(200)) * 2)
    commands = [
        (b"a", 100, 5), (b"b", 150, 5), (b"c", 200, 5),
        (b"d", 200, 4), (b"e", 150, 4), (b"f", 100, 4),
        (b"", 150, 4), (b"", 100, 4), (b"", 200, 4), (b"", 199, 4),
    ]
    builder.compressed(commands, b"", "raw", modes=PREDEFINED)
    counts = check(builder)
    assert counts["sequences_repeat_offset"] == 7


def test_rle_and_raw_blocks():
    builder = ZstdFrameBuilder(window_log=10, checksum=True, content_size=True)
    builder.rle(7, 1000)
    builder.raw(b"")
    builder.raw(b"tail")
    counts = check(builder)
    assert counts["blocks_zstd_rle"] == 1 and counts["blocks_zstd_raw"] == 2


def test_fse_counts_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        accuracy = rng.randint(5, 9)
        symbols = rng.randint(2, min(40, 1 << accuracy))
        frequencies = [rng.choice((0, 1, 1, 2, 5, 30)) for _ in range(symbols)]
        frequencies[-1] += 1
        frequencies[0] += 1
        counts = fse.normalize(frequencies, accuracy, allow_low=True)
        encoded = fse.write_counts(counts, accuracy)
        decoded, decoded_accuracy, used = fse.read_counts(encoded + b"\0\0", 0, 9, 63)
        assert decoded == counts and decoded_accuracy == accuracy and used == len(encoded)


def test_huffman_weights_round_trip():
    rng = random.Random(4)
    for _ in range(100):
        size = rng.randint(2, 200)
        frequencies = [rng.choice((0, 1, 3, 10, 100)) for _ in range(size)] + [1, 1]
        weights = huffman.weights_from_lengths(huffman.code_lengths(frequencies))
        for kind in ("direct", "fse"):
            if kind == "direct" and len(weights) > 129:
                continue
            try:
                description = huffman.write_tree(weights, kind)
            except ValueError:
                continue
            table, used, found = huffman.read_tree(description + b"\0", 0)
            assert table.weights == weights and used == len(description) and found == kind
