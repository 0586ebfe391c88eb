#!/usr/bin/env python3
"""FSE description and table vectors for the table builder bench"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import fse  # noqa: E402

# Table kinds: symbols, largest accuracy
KINDS = [(36, 9), (32, 8), (53, 9), (13, 6)]


def random_counts(rng, kind, accuracy):
    symbols, _ = KINDS[kind]
    used = rng.randint(2, symbols)
    frequencies = [0] * used
    for index in range(used):
        if rng.random() < 0.8:
            frequencies[index] = rng.choice([1, 1, 2, 3, 5, 20, 100, 1000])
    frequencies[rng.randrange(used)] += 50
    frequencies[-1] = max(frequencies[-1], 1)
    present = sum(1 for f in frequencies if f)
    if present > (1 << accuracy):
        return None
    if present < 2:
        frequencies[0] = 3
        frequencies[-1] = 2
    return fse.normalize(frequencies, accuracy, allow_low=rng.random() < 0.6)


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 7)
    words = []
    tables = 0
    body = []
    while tables < 120:
        kind = tables % 4
        symbols, largest = KINDS[kind]
        accuracy = rng.randint(5, largest)
        counts = random_counts(rng, kind, accuracy)
        if counts is None or len(counts) > symbols:
            continue
        description = fse.write_counts(counts, accuracy)
        table = fse.build_table(counts, accuracy)
        body += [kind, accuracy, len(description)] + list(description)
        body += [(s << 24) | (b << 16) | base for s, b, base in table.entries]
        tables += 1
    words = [tables] + body
    Path(sys.argv[1]).write_text("".join(f"{w:08x}\n" for w in words))


main()
