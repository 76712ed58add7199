#!/usr/bin/env python3
"""Block codes of Sinter-CWA, as the SystemVerilog reference model computes them.

A block is a list of 64 unsigned 32-bit words. A sector stream is an integer
whose bit 256*s is the first bit of sector s.
"""

import random
import sys

RAW, ZERO, CONST, DELTA8, DELTA16 = range(5)
SECTORS = {RAW: 8, ZERO: 0, CONST: 1, DELTA8: 3, DELTA16: 5}
WORDS = 64
MASK32 = 0xFFFF_FFFF


def delta(word, base):
    value = (word - base) & MASK32
    return value - (1 << 32) if value & 0x8000_0000 else value


def choose_code(block):
    if all(word == 0 for word in block):
        return ZERO
    deltas = [delta(word, block[0]) for word in block[1:]]
    if all(d == 0 for d in deltas):
        return CONST
    if all(-128 <= d <= 127 for d in deltas):
        return DELTA8
    if all(-32768 <= d <= 32767 for d in deltas):
        return DELTA16
    return RAW


def delta_bits(code):
    return 8 if code == DELTA8 else 16


def encode(block, code):
    if code == RAW:
        return sum(word << (32 * i) for i, word in enumerate(block))
    if code == ZERO:
        return 0
    stream = block[0]
    if code == CONST:
        return stream
    bits = delta_bits(code)
    for i, word in enumerate(block[1:], start=1):
        stream |= (delta(word, block[0]) & ((1 << bits) - 1)) << (32 + bits * (i - 1))
    return stream


def decode(stream, code):
    if code == RAW:
        return [(stream >> (32 * i)) & MASK32 for i in range(WORDS)]
    if code == ZERO:
        return [0] * WORDS
    base = stream & MASK32
    if code == CONST:
        return [base] * WORDS
    bits = delta_bits(code)
    block = [base]
    for i in range(1, WORDS):
        value = (stream >> (32 + bits * (i - 1))) & ((1 << bits) - 1)
        if value >> (bits - 1):
            value -= 1 << bits
        block.append((base + value) & MASK32)
    return block


def meta_row_address(meta_base, block_address):
    return (meta_base + (block_address >> 4) * 8) & ((1 << 40) - 1)


def filled_block(base, change):
    block = [base & MASK32] * WORDS
    block[37] = (base + change) & MASK32
    return block


def self_test():
    checks = []

    def check(name, condition):
        checks.append((name, bool(condition)))

    check("zero", choose_code([0] * WORDS) == ZERO)
    check("constant", choose_code(filled_block(5, 0)) == CONST)
    for change, code in [(127, DELTA8), (-128, DELTA8), (128, DELTA16), (-129, DELTA16),
                         (32767, DELTA16), (-32768, DELTA16), (32768, RAW)]:
        check("limit %d" % change, choose_code(filled_block(0x1000, change)) == code)
    check("wrap-around", choose_code(filled_block(0xFFFF_FFF0, 21)) == DELTA8)

    block = filled_block(0x1234_5678, 0)
    block[1] = 0x1234_5679
    block[63] = 0x1234_5600
    stream = encode(block, DELTA8)
    check("delta8 first", (stream >> 32) & 0xFF == 0x01)
    check("delta8 last", (stream >> 528) & 0xFF == 0x88)
    check("delta8 length", stream >> 536 == 0)
    stream = encode(block, DELTA16)
    check("delta16 last", (stream >> 1024) & 0xFFFF == 0xFF88)
    check("delta16 length", stream >> 1040 == 0)
    check("sectors", [SECTORS[c] for c in range(5)] == [8, 0, 1, 3, 5])

    generator = random.Random(7)
    for trial in range(200):
        kind = trial % 4
        base = generator.getrandbits(32)
        if kind == 0:
            block = [generator.getrandbits(32) for _ in range(WORDS)]
        elif kind == 1:
            block = [(base + generator.randint(-128, 127)) & MASK32 for _ in range(WORDS)]
        elif kind == 2:
            block = [(base + generator.randint(-32768, 32767)) & MASK32 for _ in range(WORDS)]
        else:
            block = [base] * WORDS
        code = choose_code(block)
        check("round trip %d" % trial, decode(encode(block, code), code) == block)

    row = meta_row_address(0x12_3456_7800, 0x123)
    check("row address", row == 0x12_3456_7890)
    check("beat and lane", row & ~0x1F == 0x12_3456_7880 and (row >> 3) & 3 == 2)

    failed = [name for name, passed in checks if not passed]
    for name in failed:
        print("failed: %s" % name)
    print("%d passed, %d failed" % (len(checks) - len(failed), len(failed)))
    return not failed


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
