"""Frame splitting and beat lines"""

import lz4.frame
import zstandard

from model import OutputPacket
from model.packets import END_LINE, input_lines, output_lines, split_frames


def test_zstd_split_keeps_checksum_with_last_block():
    data = b"abc" * 5000
    frame = zstandard.ZstdCompressor(write_checksum=True).compress(data)
    packets = split_frames(frame)
    assert b"".join(packets) == frame
    assert packets[0][:4] == bytes.fromhex("28b52ffd")
    assert len(packets) >= 2


def test_lz4_split_end_mark_and_content_checksum():
    frame = lz4.frame.compress(b"xyz" * 100, content_checksum=True)
    packets = split_frames(frame)
    assert b"".join(packets) == frame
    assert packets[-1][:4] == b"\0\0\0\0" and len(packets[-1]) == 8


def fields(line):
    word = int(line.replace("_", ""), 16)
    return {
        "data": word & ((1 << 256) - 1),
        "keep": (word >> 256) & 0xFFFFFFFF,
        "id": (word >> 288) & 63,
        "last": (word >> 294) & 1,
        "user": (word >> 295) & 3,
        "high": word >> 297,
    }


def test_input_beat_lines():
    lines = list(input_lines(9, bytes(range(40))))
    assert len(lines) == 2
    first, second = fields(lines[0]), fields(lines[1])
    assert first["keep"] == 0xFFFFFFFF and first["last"] == 0 and first["id"] == 9
    assert first["data"] & 0xFF == 0 and first["data"] >> 248 == 31
    assert second["keep"] == 0xFF and second["last"] == 1 and second["data"] == int.from_bytes(bytes(range(32, 40)), "little")
    assert fields(list(input_lines(63, b"x", configuration=True))[0])["user"] == 1
    assert all(fields(line)["high"] == 0 for line in lines)


def test_expected_beat_lines():
    lines = list(output_lines(OutputPacket(2, b"\x01" * 33)))
    assert [(fields(l)["keep"], fields(l)["last"], fields(l)["user"]) for l in lines] == [(0xFFFFFFFF, 0, 0), (1, 1, 0)]
    lines = list(output_lines(OutputPacket(2, b"\x01" * 40, 3)))
    assert len(lines) == 1 and fields(lines[0])["user"] == 2 and fields(lines[0])["data"] == 3


def test_end_line_is_all_ones():
    assert int(END_LINE.replace("_", ""), 16) == (1 << 304) - 1
