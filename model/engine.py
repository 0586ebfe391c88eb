"""Engine model: packets in, output packets out"""

from collections import Counter
from dataclasses import dataclass

from .errors import CORRUPT, SEQUENCE, UNSUPPORTED, NAMES, DecodeError
from . import lz4_format
from . import zstd_format

SKIPPABLE_MAGICS = range(0x184D2A50, 0x184D2A60)
LEGACY_MAGICS = set(range(0xFD2FB51E, 0xFD2FB528)) | {0x184C2102}
BLOCK_TYPES = ("raw", "rle", "compressed", "reserved")


@dataclass
class OutputPacket:
    stream: int
    data: bytes
    error: int = 0


class StreamState:
    def __init__(self):
        self.state = "idle"
        self.kind = None
        self.header = None
        self.context = None
        self.output = bytearray()


def is_frame_start(packet):
    """True when a packet opens with a magic number the engine recognizes."""
    if len(packet) < 4:
        return False
    magic = int.from_bytes(packet[:4], "little")
    return (
        magic in (zstd_format.MAGIC, lz4_format.MAGIC)
        or magic in SKIPPABLE_MAGICS
        or magic in LEGACY_MAGICS
    )


class Engine:
    def __init__(self):
        self.streams = {}
        self.counts = Counter()
        self.error_status = 0

    def accept(self, stream, packet):
        """Decode one input packet and return the output packets it gives."""
        packet = bytes(packet)
        state = self.streams.setdefault(stream, StreamState())
        unit_counts = Counter()
        start = len(state.output)
        try:
            if state.state == "open":
                self._block(state, packet, unit_counts)
            elif is_frame_start(packet):
                self._frame_header(state, packet, unit_counts)
            elif state.state == "failed":
                self.counts["dropped"] += 1
                return []
            else:
                raise DecodeError(SEQUENCE, "block packet with no open frame")
        except DecodeError as error:
            partial = bytes(state.output[start:]) if state.state == "open" else b""
            state.state = "failed"
            state.output = bytearray()
            self.error_status |= 1 << (error.code - 1)
            self.counts[f"error_{NAMES[error.code].lower()}"] += 1
            self.counts["output_packets"] += 1
            return [OutputPacket(stream, partial, error.code)]
        self.counts.update(unit_counts)
        self.counts["units"] += 1
        data = bytes(state.output[start:])
        if len(state.output) > 4 * zstd_format.WINDOW_LIMIT:
            del state.output[: -zstd_format.WINDOW_LIMIT]
        if not data:
            return []
        self.counts["output_packets"] += 1
        self.counts["output_bytes"] += len(data)
        return [OutputPacket(stream, data)]

    def _frame_header(self, state, packet, counts):
        magic = int.from_bytes(packet[:4], "little")
        if magic in SKIPPABLE_MAGICS:
            raise DecodeError(UNSUPPORTED, "skippable frame")
        if magic in LEGACY_MAGICS:
            raise DecodeError(UNSUPPORTED, f"unknown magic number {magic:#010x}")
        if magic == zstd_format.MAGIC:
            state.header = zstd_format.FrameHeader(packet)
            state.context = zstd_format.ZstdContext(state.header)
            state.kind = "zstd"
        else:
            state.header = lz4_format.FrameHeader(packet)
            state.kind = "lz4"
        counts[f"frames_{state.kind}"] += 1
        state.output = bytearray()
        state.state = "open"

    def _block(self, state, packet, counts):
        if state.kind == "lz4":
            kind = lz4_format.decode_block(packet, state.header, state.output, counts)
            counts[f"blocks_lz4_{kind}"] += 1
            counts["blocks"] += 1
            if kind == "end":
                state.state = "idle"
            return

        if len(packet) < 3:
            raise DecodeError(CORRUPT, "block header truncated")
        word = int.from_bytes(packet[:3], "little")
        last = word & 1
        block_type = (word >> 1) & 3
        size = word >> 3
        if block_type == 3:
            raise DecodeError(UNSUPPORTED, "reserved block type")
        if size > state.header.block_limit:
            raise DecodeError(CORRUPT, f"block of {size} bytes over {state.header.block_limit}")
        content = 1 if block_type == 1 else size
        expected = 3 + content + 4 * (last and state.header.checksum)
        if len(packet) != expected:
            raise DecodeError(CORRUPT, f"block packet is {len(packet)} bytes, header says {expected}")
        body = packet[3 : 3 + content]
        if block_type == 0:
            state.output += body
        elif block_type == 1:
            state.output += body * size
        else:
            zstd_format.decode_compressed(body, state.context, state.output, counts)
        counts[f"blocks_zstd_{BLOCK_TYPES[block_type]}"] += 1
        counts["blocks"] += 1
        if last:
            state.state = "idle"
