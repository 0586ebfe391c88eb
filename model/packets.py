"""Frame splitting and beat files"""

from . import lz4_format
from . import zstd_format

BEAT_BYTES = 32


def zstd_header_length(frame, start):
    descriptor = frame[start + 4]
    single_segment = bool(descriptor & 0x20)
    size_flag = descriptor >> 6
    size_bytes = (1 if single_segment else 0, 2, 4, 8)[size_flag]
    return 5 + (0 if single_segment else 1) + (0, 1, 2, 4)[descriptor & 3] + size_bytes


def split_zstd(frame, start=0):
    """Split one Zstandard frame into packets. Returns (packets, end)."""
    length = zstd_header_length(frame, start)
    checksum = bool(frame[start + 4] & 0x04)
    packets = [frame[start : start + length]]
    position = start + length
    while True:
        word = int.from_bytes(frame[position : position + 3], "little")
        last = word & 1
        block_type = (word >> 1) & 3
        size = 1 if block_type == 1 else word >> 3
        end = position + 3 + size + 4 * (last and checksum)
        packets.append(frame[position:end])
        position = end
        if last:
            return packets, position


def split_lz4(frame, start=0):
    flags = frame[start + 4]
    length = 7 + 8 * bool(flags & 0x08) + 4 * bool(flags & 0x01)
    block_checksum = bool(flags & 0x10)
    content_checksum = bool(flags & 0x04)
    packets = [frame[start : start + length]]
    position = start + length
    while True:
        word = int.from_bytes(frame[position : position + 4], "little")
        if word == 0:
            end = position + 4 + 4 * content_checksum
            packets.append(frame[position:end])
            return packets, end
        end = position + 4 + (word & 0x7FFFFFFF) + 4 * block_checksum
        packets.append(frame[position:end])
        position = end


def split_frames(data):
    """Split concatenated Zstandard and LZ4 frames into packets."""
    packets = []
    position = 0
    while position < len(data):
        magic = int.from_bytes(data[position : position + 4], "little")
        if magic == zstd_format.MAGIC:
            frame_packets, position = split_zstd(data, position)
        elif magic == lz4_format.MAGIC:
            frame_packets, position = split_lz4(data, position)
        else:
            raise ValueError(f"no frame at byte {position}")
        packets += frame_packets
    return [bytes(p) for p in packets]


def beats(data):
    for offset in range(0, max(len(data), 1), BEAT_BYTES):
        yield data[offset : offset + BEAT_BYTES]


def format_word(word):
    digits = f"{word:076x}"
    return f"{digits[:4]}_{digits[4:12]}_{digits[12:]}"


END_LINE = format_word((1 << 304) - 1)


def beat_line(stream, last, user, chunk):
    """One beat as a 304-bit word: tdata, tkeep, tid, tlast and tuser from bit 0 up."""
    keep = (1 << len(chunk)) - 1
    word = int.from_bytes(chunk, "little")
    word |= keep << 256
    word |= stream << 288
    word |= int(last) << 294
    word |= user << 295
    return format_word(word)


def input_lines(stream, packet, configuration=False):
    chunks = list(beats(packet))
    for index, chunk in enumerate(chunks):
        yield beat_line(stream, index == len(chunks) - 1, int(configuration), chunk)


OUTPUT_DATA = 0
OUTPUT_ERROR = 2


def output_lines(packet):
    """Expected beats of one output packet.

    A packet that ends in an error is given as its error beat alone, because
    the bytes a failing block sends ahead of that beat are not defined.
    """
    if packet.error:
        yield beat_line(packet.stream, True, OUTPUT_ERROR, bytes([packet.error]))
        return
    chunks = list(beats(packet.data))
    for index, chunk in enumerate(chunks):
        yield beat_line(packet.stream, index == len(chunks) - 1, OUTPUT_DATA, chunk)
