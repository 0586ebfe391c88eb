#!/usr/bin/env python3
"""Huffman literal sections for the Huffman decoder bench"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import huffman  # noqa: E402


def weights_for(rng, longest):
    """Weights of a random byte distribution whose longest code is about longest bits."""
    while True:
        size = rng.choice([2, 3, 5, 20, 60, 120, 200, 256])
        frequencies = [0] * 256
        symbols = rng.sample(range(256), size)
        for index, symbol in enumerate(symbols):
            frequencies[symbol] = max(1, int(rng.paretovariate(0.7) * 3)) if rng.random() < 0.9 else 1
        if longest == 11:
            frequencies[symbols[0]] = 40000
        lengths = huffman.code_lengths(frequencies)
        weights = huffman.weights_from_lengths(lengths)
        try:
            table = huffman.HuffmanTable(huffman.complete_weights(weights[:-1]))
        except Exception:
            continue
        if len(weights) - 1 > 255:
            continue
        return weights, table, frequencies


def crafted_weights(rng):
    """Full 11-bit tables with up to 256 symbols, short and long codes in awkward orders."""
    while True:
        ones = rng.choice([2, 2 * rng.randint(1, 110)])
        weights = [1] * ones
        rest = 2048 - ones
        if rest % 8 in (2, 6):
            weights.append(2)
            rest -= 2
        if rest % 8 == 4:
            weights.append(3)
            rest -= 4
        while rest > 0:
            room = 256 - len(weights)
            if room <= 0:
                break
            need = rest // 8
            choices = [w for w in range(4, 12) if (1 << (w - 1)) <= rest and need - (1 << (w - 4)) <= 8 * (room - 1)]
            low = min(choices)
            weight = low if rng.random() < 0.7 else rng.choice(choices)
            if need > room:
                weight = max(choices)
            weights.append(weight)
            rest -= 1 << (weight - 1)
        if rest != 0 or len(weights) > 256:
            continue
        order = rng.choice(["short_first", "long_first", "shuffled"])
        if order == "short_first":
            weights.sort()
        elif order == "long_first":
            weights.sort(reverse=True)
        else:
            rng.shuffle(weights)
        symbols = sorted(rng.sample(range(256), len(weights)))
        full = [0] * (symbols[-1] + 1)
        for symbol, weight in zip(symbols, weights):
            full[symbol] = weight
        try:
            table = huffman.HuffmanTable(huffman.complete_weights(full[:-1]))
        except Exception:
            continue
        frequencies = [1 if w else 0 for w in full] + [0] * (256 - len(full))
        return full, table, frequencies


def literals_from(rng, frequencies, count):
    population = [s for s, f in enumerate(frequencies) if f]
    weights = [frequencies[s] for s in population]
    return bytes(rng.choices(population, weights, k=count))


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 11)
    words = []
    tables = {}
    records = 0
    body = []
    while records < 80:
        slot = rng.randrange(3)
        treeless = slot in tables and rng.random() < 0.4
        if treeless:
            table, frequencies, description = tables[slot]
            description = b""
        else:
            if rng.random() < 0.3:
                weights, table, frequencies = crafted_weights(rng)
            else:
                weights, table, frequencies = weights_for(rng, rng.choice([6, 9, 11, 11]))
            kinds = ["fse"] + (["direct"] if len(weights) - 1 <= 128 else [])
            kind = rng.choice(kinds)
            try:
                description = huffman.write_tree(weights, kind)
            except (ValueError, AssertionError):
                continue
            parsed, used, _ = huffman.read_tree(description, 0)
            assert used == len(description) and parsed.entries == table.entries
        four = rng.random() < 0.7
        regenerated = rng.randint(6 if four else 1, 2000)
        literals = literals_from(rng, frequencies, regenerated)
        if four:
            segment = (regenerated + 3) // 4
            parts = [literals[i * segment:(i + 1) * segment] for i in range(3)] + [literals[3 * segment:]]
            streams = [table.encode(part) for part in parts]
            section = description + b"".join(len(s).to_bytes(2, "little") for s in streams[:3]) + b"".join(streams)
        else:
            section = description + table.encode(literals)
        if not treeless:
            tables[slot] = (table, frequencies, description)
        body += [slot, int(not treeless), int(four), regenerated, len(section)] + list(section) + list(literals)
        records += 1
    words = [records] + body
    Path(sys.argv[1]).write_text("".join(f"{w:08x}\n" for w in words))


main()
