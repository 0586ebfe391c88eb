"""Model against the zstandard and lz4 packages"""

import random

import lz4.frame
import pytest
import zstandard

import generate
from model import Engine
from model.packets import split_frames


def decode_stream(packets, stream=0):
    engine = Engine()
    output = b""
    for packet in packets:
        for result in engine.accept(stream, packet):
            assert result.error == 0, result
            output += result.data
    return output, engine


def built_cases():
    for index, make in enumerate(generate.CASES):
        yield index, make


@pytest.mark.parametrize("index,make", list(built_cases()), ids=lambda v: getattr(v, "__name__", str(v)))
def test_case_frames_match_library(index, make):
    case = make(random.Random(generate.SEED * 100 + index))
    checked = 0
    for stream, contents in case.frames.items():
        if stream in case.unchecked:
            continue
        packets = [p for phase in case.phases for p in phase.get(stream, [])]
        output, _ = decode_stream(packets, stream)
        assert output == b"".join(contents), f"stream {stream}"
        checked += 1
    print(f"{case.name}: {checked} streams match the library")
    if case.name not in ("errors", "oversize_packet"):
        assert checked > 0


@pytest.mark.parametrize("level", [-5, 1, 3, 7, 12, 19])
@pytest.mark.parametrize("window_log", [10, 11, 12, 13])
def test_zstd_levels_and_windows(level, window_log):
    rng = random.Random(level * 31 + window_log)
    data = generate.text(rng, 5000) + generate.records(rng, 3000)
    for checksum in (False, True):
        for content_size in (False, True):
            frame = generate.zstd_frame(data, level, window_log, None, checksum, content_size)
            expected = zstandard.ZstdDecompressor().decompressobj().decompress(frame)
            output, _ = decode_stream(split_frames(frame))
            assert output == expected == data


@pytest.mark.parametrize("block", [128, 1000, 4096])
def test_zstd_block_sizes(block):
    rng = random.Random(block)
    data = generate.mixed_data(rng, 6000) + generate.text(rng, 3000)
    frame = generate.zstd_frame(data, 6, 13, block, True, False)
    output, engine = decode_stream(split_frames(frame))
    assert output == data
    assert engine.counts["blocks"] >= len(data) // block


@pytest.mark.parametrize("level", [0, 3, 9, 16])
@pytest.mark.parametrize("linked", [False, True])
def test_lz4_library_frames(level, linked):
    rng = random.Random(level + 100 * linked)
    data = generate.text(rng, 6000)
    for block_checksum in (False, True):
        frame = generate.lz4_library_frame(data, 1500, level, linked, block_checksum, True, True)
        output, _ = decode_stream(split_frames(frame))
        assert output == lz4.frame.decompress(frame) == data


def test_lz4_own_frames_match_library():
    rng = random.Random(7)
    data = generate.records(rng, 20000)
    frame = generate.lz4_own_frame(data, 5000, True, True, raw_blocks=(1,))
    assert lz4.frame.decompress(frame) == data
    output, engine = decode_stream(split_frames(frame))
    assert output == data
    assert engine.counts["blocks_lz4_uncompressed"] == 1


def test_generated_files_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(generate, "OUTPUT", tmp_path)
    monkeypatch.setattr("sys.argv", ["generate.py"])
    generate.main()
    for written in sorted(tmp_path.iterdir()):
        committed = generate.Path(generate.__file__).parent / written.name
        assert committed.exists(), written.name
        assert committed.read_text() == written.read_text(), written.name
