"""xxHash checksums for hand-built frames"""

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def _rotl32(value, count):
    return ((value << count) | (value >> (32 - count))) & MASK32


def _rotl64(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def xxh32(data, seed=0):
    p1, p2, p3, p4, p5 = 2654435761, 2246822519, 3266489917, 668265263, 374761393
    length = len(data)
    index = 0
    if length >= 16:
        lanes = [(seed + p1 + p2) & MASK32, (seed + p2) & MASK32, seed, (seed - p1) & MASK32]
        while index + 16 <= length:
            for lane in range(4):
                word = int.from_bytes(data[index : index + 4], "little")
                lanes[lane] = (_rotl32((lanes[lane] + word * p2) & MASK32, 13) * p1) & MASK32
                index += 4
        digest = _rotl32(lanes[0], 1) + _rotl32(lanes[1], 7) + _rotl32(lanes[2], 12) + _rotl32(lanes[3], 18)
    else:
        digest = seed + p5
    digest = (digest + length) & MASK32
    while index + 4 <= length:
        word = int.from_bytes(data[index : index + 4], "little")
        digest = (_rotl32((digest + word * p3) & MASK32, 17) * p4) & MASK32
        index += 4
    while index < length:
        digest = (_rotl32((digest + data[index] * p5) & MASK32, 11) * p1) & MASK32
        index += 1
    digest ^= digest >> 15
    digest = (digest * p2) & MASK32
    digest ^= digest >> 13
    digest = (digest * p3) & MASK32
    digest ^= digest >> 16
    return digest


def xxh64(data, seed=0):
    p1 = 11400714785074694791
    p2 = 14029467366897019727
    p3 = 1609587929392839161
    p4 = 9650029242287828579
    p5 = 2870177450012600261

    def mix(accumulator, word):
        accumulator = (accumulator + word * p2) & MASK64
        return (_rotl64(accumulator, 31) * p1) & MASK64

    length = len(data)
    index = 0
    if length >= 32:
        lanes = [(seed + p1 + p2) & MASK64, (seed + p2) & MASK64, seed, (seed - p1) & MASK64]
        while index + 32 <= length:
            for lane in range(4):
                lanes[lane] = mix(lanes[lane], int.from_bytes(data[index : index + 8], "little"))
                index += 8
        digest = (_rotl64(lanes[0], 1) + _rotl64(lanes[1], 7) + _rotl64(lanes[2], 12) + _rotl64(lanes[3], 18)) & MASK64
        for lane in lanes:
            digest ^= mix(0, lane)
            digest = (digest * p1 + p4) & MASK64
    else:
        digest = (seed + p5) & MASK64
    digest = (digest + length) & MASK64
    while index + 8 <= length:
        digest ^= mix(0, int.from_bytes(data[index : index + 8], "little"))
        digest = (_rotl64(digest, 27) * p1 + p4) & MASK64
        index += 8
    if index + 4 <= length:
        digest ^= (int.from_bytes(data[index : index + 4], "little") * p1) & MASK64
        digest = (_rotl64(digest, 23) * p2 + p3) & MASK64
        index += 4
    while index < length:
        digest ^= (data[index] * p5) & MASK64
        digest = (_rotl64(digest, 11) * p1) & MASK64
        index += 1
    digest ^= digest >> 33
    digest = (digest * p2) & MASK64
    digest ^= digest >> 29
    digest = (digest * p3) & MASK64
    digest ^= digest >> 32
    return digest
