"""Error codes, error beats and the drop rule"""

import lz4.frame
import pytest
import zstandard

import generate
from model import CORRUPT, OFFSET, SEQUENCE, UNSUPPORTED, WINDOW, Engine
from model import lz4_format
from model.packets import output_lines, split_frames
from model.zstd_encoder import ZstdFrameBuilder

GOOD = b"good frame after the error " * 20


def good_packets():
    return split_frames(zstandard.ZstdCompressor().compress(GOOD))


def run(packets, stream=3):
    engine = Engine()
    results = []
    for packet in packets:
        results += engine.accept(stream, packet)
    return results, engine


def test_error_scenarios_give_their_codes():
    import random
    scenarios = generate.error_scenarios(random.Random(1))
    assert {code for _, _, codes in scenarios for code in codes} == {
        CORRUPT, WINDOW, OFFSET, UNSUPPORTED, SEQUENCE}
    for name, packets, codes in scenarios:
        results, engine = run(packets)
        assert [r.error for r in results if r.error] == codes, name
        assert results[-1].error == 0 and results[-1].data, name
        assert engine.streams[3].state == "idle", name


def test_recovery_after_error():
    builder = ZstdFrameBuilder(window_log=12)
    builder.raw(b"x" * 50)
    builder.raw(b"y" * 50)
    packets = split_frames(builder.frame())
    results, engine = run([packets[0], packets[1] + b"!", packets[2]] + good_packets())
    assert [r.error for r in results] == [CORRUPT, 0]
    assert results[1].data == GOOD
    assert engine.counts["dropped"] == 1


def test_sequence_without_frame():
    results, _ = run(good_packets()[1:])
    assert [r.error for r in results] == [SEQUENCE]
    assert results[0].data == b""


def test_window_limit():
    data = generate.text(__import__("random").Random(2), 20000)
    at_limit = generate.zstd_frame(data, 3, 13, 4000)
    results, _ = run(split_frames(at_limit))
    assert b"".join(r.data for r in results) == data
    over = generate.zstd_frame(data, 3, 14, 4000)
    results, _ = run(split_frames(over))
    assert [r.error for r in results] == [WINDOW]


def test_offset_at_and_over_history():
    header = lz4_format.frame_header()
    history = bytes(range(256)) * 36
    packets = [header, lz4_format.block_packet(history, False)]
    at_limit = lz4_format.write_sequence(b"", 8192, 10) + lz4_format.write_sequence(b"012345678901")
    over = lz4_format.write_sequence(b"", 8193, 10) + lz4_format.write_sequence(b"012345678901")
    results, _ = run(packets + [lz4_format.block_packet(at_limit), lz4_format.end_packet()])
    assert [r.error for r in results] == [0, 0]
    assert lz4.frame.decompress(b"".join(packets + [lz4_format.block_packet(at_limit), lz4_format.end_packet()])) == \
        b"".join(r.data for r in results)
    results, _ = run(packets + [lz4_format.block_packet(over)])
    assert [r.error for r in results] == [0, OFFSET]


def test_partial_output_then_error_beat():
    builder = ZstdFrameBuilder(window_log=12)
    builder.content = bytearray(b"h" * 500)
    builder.compressed([(b"abcd", 3, 20), (b"ef", 400, 5)], b"", "raw", new_offsets=True, modes={
        "literal_length": "predefined", "offset": "predefined", "match_length": "predefined"})
    results, _ = run(split_frames(builder.frame()))
    assert results[0].error == OFFSET and results[0].data.startswith(b"abcd")
    lines = list(output_lines(results[0]))
    assert len(lines) == 1
    word = int(lines[0].replace("_", ""), 16)
    assert word & 0xFF == OFFSET and (word >> 256) & 0xFFFFFFFF == 1
    assert (word >> 288) & 63 == 3 and (word >> 294) & 1 == 1 and (word >> 295) & 3 == 2


@pytest.mark.parametrize("packet", [
    (0x184D2A50).to_bytes(4, "little") + bytes(4),
    (0xFD2FB526).to_bytes(4, "little") + bytes(3),
])
def test_unsupported_magic(packet):
    results, _ = run([packet] + good_packets())
    assert [r.error for r in results] == [UNSUPPORTED, 0]
