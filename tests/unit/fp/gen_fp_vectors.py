#!/usr/bin/env python3
# ============================================================================
# gen_fp_vectors.py : test vectors for the FP32 operator benches
# ============================================================================
"""Write one $readmemh file per operator.

Each file starts with the vector count, followed by one 128-bit word per
vector. Expected results come from the reference model.
"""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import csu_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF
I2F_WIDTH = 50


# ---------------------------------------------------------------- patterns
def pattern(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_fraction(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return 0
    if kind == 1:
        return 0x7FFFFF
    if kind == 2:
        # few significant bits make exact ties likely
        return rng.getrandbits(6) << rng.randrange(18)
    return rng.getrandbits(23)


def random_finite(rng, low=0, high=254):
    return pattern(rng.getrandbits(1), rng.randint(low, high), random_fraction(rng))


def special_operands():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
              0x00800000, 0x80800000, 0x00800001, 0x3F800000, 0xBF800000,
              0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
              0x7F7FFFFE, 0x01000000, 0x3F000000, 0x4B000000, 0x4B7FFFFF]
    values += [pattern(0, e, 0) for e in range(1, 255, 7)]
    return values


# ---------------------------------------------------------------- operators
def add_vectors(rng, count):
    pairs = []
    specials = special_operands()
    for a in specials:
        for b in specials:
            pairs.append((a, b))
    while len(pairs) < count:
        kind = rng.randrange(8)
        a = random_finite(rng)
        if kind == 0:
            b = random_finite(rng)
        elif kind in (1, 2):
            # close exponents and cancellation
            e = (a >> 23) & 0xFF
            b = pattern(rng.getrandbits(1), min(254, max(0, e + rng.randint(-3, 3))),
                        random_fraction(rng))
        elif kind == 3:
            b = (a ^ 0x80000000) + rng.randint(-4, 4)
            if (b >> 23) & 0xFF in (0xFF,):
                b = a ^ 0x80000000
        elif kind == 4:
            # results near the flush boundary
            a = random_finite(rng, 0, 28)
            b = random_finite(rng, 0, 28)
        elif kind == 5:
            # results near the largest finite value
            a = random_finite(rng, 248, 254)
            b = random_finite(rng, 248, 254)
        elif kind == 6:
            # alignment past the guard bits
            e = (a >> 23) & 0xFF
            b = pattern(rng.getrandbits(1), max(0, e - rng.randint(20, 30)),
                        random_fraction(rng))
        else:
            b = rng.choice(specials)
        if rng.getrandbits(1):
            a, b = b, a
        pairs.append((a & MASK32, b & MASK32))
    words = []
    for i, (a, b) in enumerate(pairs):
        subtract = i & 1
        expected = model.fp_sub(a, b) if subtract else model.fp_add(a, b)
        words.append((subtract, a, b, expected))
    return words


def mul_vectors(rng, count):
    pairs = []
    specials = special_operands()
    for a in specials:
        for b in specials:
            pairs.append((a, b))
    while len(pairs) < count:
        kind = rng.randrange(5)
        a = random_finite(rng)
        if kind == 0:
            b = random_finite(rng)
        elif kind == 1:
            # products around 2^-126
            ea = rng.randint(1, 126)
            b = pattern(rng.getrandbits(1), max(0, min(254, 127 - 126 - ea + 127 + rng.randint(-2, 1))),
                        random_fraction(rng))
            a = pattern(rng.getrandbits(1), ea, random_fraction(rng))
        elif kind == 2:
            # products around 2^128
            ea = rng.randint(128, 254)
            b = pattern(rng.getrandbits(1), max(1, min(254, 254 - ea + 127 + rng.randint(-1, 2))),
                        random_fraction(rng))
            a = pattern(rng.getrandbits(1), ea, random_fraction(rng))
        elif kind == 3:
            b = random_finite(rng, 100, 154)
            a = random_finite(rng, 100, 154)
        else:
            b = rng.choice(specials)
        pairs.append((a, b))
    return [(0, a, b, model.fp_mul(a, b)) for a, b in pairs]


def rcp_vectors(rng, count):
    operands = special_operands()
    operands += [pattern(s, e, 0) for s in (0, 1) for e in range(1, 255)]
    operands += [pattern(s, e, 0x7FFFFF) for s in (0, 1) for e in (1, 2, 125, 126, 127, 252, 253, 254)]
    operands += [pattern(0, 253, f) for f in range(0, 64)]
    while len(operands) < count:
        kind = rng.randrange(4)
        if kind == 0:
            operands.append(random_finite(rng, 1, 254))
        elif kind == 1:
            operands.append(random_finite(rng, 250, 254))
        else:
            operands.append(pattern(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23)))
    return [(0, 0, a, model.fp_rcp(a)) for a in operands]


def rcp_sweep_vectors(exponent):
    return [(0, 0, a, model.fp_rcp(a))
            for a in (pattern(0, exponent, f) for f in range(1 << 23))]


def i2f_vectors(rng, count):
    limit = 1 << (I2F_WIDTH - 1)
    values = [0, 1, -1, 2, -2, limit - 1, -limit, -limit + 1, (1 << 24) - 1,
              1 << 24, (1 << 24) + 1, (1 << 24) + 3, (1 << 25) + 2, (1 << 25) + 6,
              -(1 << 24) - 1, -(1 << 25) - 2]
    values += [1 << k for k in range(I2F_WIDTH - 1)]
    values += [-(1 << k) for k in range(I2F_WIDTH)]
    values += [(1 << k) - 1 for k in range(1, I2F_WIDTH)]
    while len(values) < count:
        length = rng.randint(1, I2F_WIDTH - 1)
        magnitude = rng.getrandbits(length)
        if rng.randrange(4) == 0 and length > 26:
            # a tie below the 24 kept bits
            shift = length - 25
            magnitude = (magnitude >> shift << shift) | (1 << (shift - 1))
        n = -magnitude if rng.getrandbits(1) else magnitude
        values.append(max(-limit, min(limit - 1, n)))
    return [(0, (n >> 32) & ((1 << 18) - 1), n & MASK32, model.fp_i2f(n)) for n in values]


def f2x_vectors(rng, count):
    operands = special_operands()
    for value in (0.5, 1.5, 2.5, -0.5, -1.5, 32767.99609375, 32768.0, -32768.0,
                  -32768.00390625, -32768.001953125, 32767.998046875,
                  32767.9990234375, 1.0 / 512, 3.0 / 512, -1.0 / 512, -3.0 / 512):
        operands.append(model.bits(value))
    while len(operands) < count:
        kind = rng.randrange(4)
        if kind == 0:
            operands.append(random_finite(rng))
        elif kind == 1:
            operands.append(random_finite(rng, 110, 145))
        elif kind == 2:
            # x.5 / 256 ties
            n = rng.randint(-(1 << 24), 1 << 24)
            operands.append(model.bits((n + 0.5) / 256.0))
        else:
            operands.append(random_finite(rng, 138, 143))
    return [(0, 0, a, model.fp_f2x(a) & 0xFFFFFF) for a in operands]


GENERATORS = {
    "add": add_vectors,
    "mul": mul_vectors,
    "rcp": rcp_vectors,
    "i2f": i2f_vectors,
    "f2x": f2x_vectors,
}


def write(path, words):
    with open(path, "w") as out:
        out.write("%032x\n" % len(words))
        for w3, w2, w1, w0 in words:
            out.write("%08x%08x%08x%08x\n" % (w3, w2, w1, w0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the .hex files")
    parser.add_argument("--count", type=int, default=110000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rcp-sweep", type=int, metavar="EXPONENT",
                        help="also write rcp_sweep.hex with every fraction at this exponent")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name, generator in GENERATORS.items():
        rng = random.Random("%s-%d" % (name, args.seed))
        words = generator(rng, args.count)
        write(os.path.join(args.out, name + ".hex"), words)
        print("%s: %d vectors" % (name, len(words)))
    if args.rcp_sweep is not None:
        words = rcp_sweep_vectors(args.rcp_sweep)
        write(os.path.join(args.out, "rcp_sweep.hex"), words)
        print("rcp_sweep: %d vectors" % len(words))


if __name__ == "__main__":
    main()
