#!/usr/bin/env python3
"""Two streams on one slice whose swaps rebuild the largest tables"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import Engine  # noqa: E402
from model import zstd_encoder  # noqa: E402
from model.packets import split_frames  # noqa: E402

END = "f" * 76


def in_line(stream, last, chunk):
    keep = (1 << len(chunk)) - 1
    word = int.from_bytes(chunk, "little") | (keep << 256) | (stream << 288) | (last << 294)
    return f"{word:076x}"


def out_line(stream, last, kind, chunk, keep):
    word = int.from_bytes(chunk, "little") | (keep << 256) | (stream << 288) | (last << 294) | (kind << 295)
    return f"{word:076x}"


def skewed_literals(rng, count):
    # Every byte value appears, some rarely, so the code reaches 11 bits
    population = list(range(256))
    weights = [1 + int(5000 * 0.93 ** rank) for rank in range(256)]
    rng.shuffle(population)
    return bytes(rng.choices(population, weights, k=count)) + bytes(population)


def commands_for(rng, literals, total):
    commands = []
    position = 0
    produced = 0
    while position < len(literals) - 2 and len(commands) < total:
        take = rng.choice([0, 1, 1, 2, 3, 5, 8, 20, 40, 70, 150, 300, 600, 1200])
        take = min(take, len(literals) - position - 1)
        chunk = literals[position:position + take]
        position += take
        produced += take
        offset = rng.randint(1, max(1, min(produced, 6000)))
        match = rng.choice([3, 4, 5, 6, 7, 9, 12, 20, 35, 60, 120, 300])
        if produced == 0 or produced + match + len(literals) - position > 8000:
            break
        commands.append((chunk, offset, match))
        produced += match
    return commands, literals[position:]


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 5)
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)

    # Largest accuracies for every sequence table
    zstd_encoder.WIDE_ACCURACY.update({"literal_length": 9, "offset": 8, "match_length": 9})
    zstd_encoder.WIDE_SYMBOLS.update({"literal_length": 36, "offset": 14, "match_length": 53})

    big = zstd_encoder.ZstdFrameBuilder(window_log=13)
    literals = skewed_literals(rng, 3000)
    commands, trailing = commands_for(rng, literals, 400)
    wide = {"literal_length": "fse_wide", "offset": "fse_wide", "match_length": "fse_wide"}
    big.compressed(commands, trailing, "huffman", 4, "fse", wide, alphabet=bytes(range(256)))
    literals = skewed_literals(rng, 2000)[:2000]
    commands, trailing = commands_for(rng, literals, 60)
    repeat = {"literal_length": "repeat", "offset": "repeat", "match_length": "repeat"}
    big.compressed(commands, trailing, "treeless", 4, "fse", repeat)
    commands, trailing = commands_for(rng, bytes(rng.randrange(256) for _ in range(40)), 30)
    big.compressed(commands, trailing, "raw", 4, "fse", repeat)
    big_packets = split_frames(big.frame())

    # The other stream brings its own tables, so the big stream's are rebuilt on return
    small = zstd_encoder.ZstdFrameBuilder(window_log=12)
    for _ in range(3):
        text = bytes(rng.choice(b"abcdefgh") for _ in range(300))
        commands, trailing = commands_for(rng, text, 20)
        small.compressed(commands, trailing, "huffman", 1, "direct", wide)
    small_packets = split_frames(small.frame())

    # The big stream is parked before each of its later blocks
    order = [(7, big_packets[0]), (7, big_packets[1]), (9, small_packets[0]), (9, small_packets[1]),
             (7, big_packets[2]), (9, small_packets[2]), (7, big_packets[3]), (9, small_packets[3])]
    engine = Engine()
    in_lines = []
    out_lines = []
    blocks = 0
    for stream, packet in order:
        chunks = [packet[i:i + 32] for i in range(0, len(packet), 32)]
        for index, chunk in enumerate(chunks):
            in_lines.append(in_line(stream, index == len(chunks) - 1, chunk))
        for result in engine.accept(stream, packet):
            assert result.error == 0
            pieces = [result.data[i:i + 32] for i in range(0, len(result.data), 32)]
            for index, chunk in enumerate(pieces):
                out_lines.append(out_line(stream, index == len(pieces) - 1, 0, chunk, (1 << len(chunk)) - 1))
            blocks += 1
    (out_dir / "swap_worst.in.hex").write_text("\n".join(in_lines + [END]) + "\n")
    (out_dir / "swap_worst.exp.hex").write_text("\n".join(out_lines + [END]) + "\n")
    meta = [len(in_lines), len(out_lines), 0, 0, 0, 2, 0, blocks]
    (out_dir / "swap_worst.meta.hex").write_text("".join(f"{w:08x}\n" for w in meta))
    print(f"swap_worst: {len(in_lines)} input beats, {len(out_lines)} output beats, modes {dict(big.modes)}")


main()
