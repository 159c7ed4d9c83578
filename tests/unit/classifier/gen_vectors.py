#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : classifier vectors from the reference model
# ============================================================================
"""Write classifier test vectors with the decisions of the reference model.

Each line holds, from the top: class (2 bits), gy, gx, tag (34 bits) and the
three vertices, as one hexadecimal word of 2 + 64 + 34 + 384 bits. A word of
all ones ends the list.
"""
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "..", "..", "model"))
import csu_model as m  # noqa: E402

CLASS_CODE = {m.DISCARD: 0, m.REJECT: 1, m.ACCEPT: 2, m.CLIP: 3}

POS_INF = 0x7F800000
NAN = 0x7FC00000
NEG_ZERO = 0x80000000
SUBNORMAL = 0x00012345


def f(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def glo(g, w):
    """Glo(g, w) as an exact FP32 pattern (the products fit in 16 bits)."""
    if (w >> 23) & 0xFF == 0:
        return 0
    dn_g = ((g & 0x7FFFFF) | 0x800000) >> 16
    dn_w = ((w & 0x7FFFFF) | 0x800000) >> 16
    exponent = ((g >> 23) & 0xFF) - 127 + ((w >> 23) & 0xFF) - 127 - 14
    return f(float(dn_g * dn_w) * 2.0 ** exponent)


def next_up(pattern):
    return pattern + 1


def next_down(pattern):
    return pattern - 1


def random_vertex(rng, g):
    w = rng.choice([rng.uniform(0.01, 50.0), rng.uniform(-2.0, 2.0), 1.0])
    span = abs(w) * g * rng.choice([0.5, 1.0, 1.3, 2.0])
    x = rng.uniform(-span, span)
    y = rng.uniform(-span, span)
    z = rng.uniform(-0.3 * abs(w), 1.3 * abs(w))
    return tuple(f(c) for c in (x, y, z, w))


def special_triangles(g_pattern):
    """Hand-made cases around every compare."""
    cases = []
    one = f(1.0)
    w = f(3.0)
    inside = (f(0.5), f(-0.5), f(0.5), w)

    # non-finite components
    for component in range(4):
        for bad in (POS_INF, NAN, POS_INF | 0x80000000):
            vertex = list(inside)
            vertex[component] = bad
            cases.append((tuple(vertex), inside, inside))

    # -0.0 and subnormals read as zero
    for z in (NEG_ZERO, SUBNORMAL, SUBNORMAL | 0x80000000, 0):
        cases.append(((f(0.1), f(0.1), z, one),) * 3)
        cases.append(((f(0.1), f(0.1), z, one), inside, inside))
    for w_odd in (NEG_ZERO, SUBNORMAL, 0):
        cases.append(((0, 0, 0, w_odd), (0, 0, 0, w_odd), (0, 0, 0, w_odd)))
        cases.append(((f(1.0), 0, 0, w_odd), inside, inside))
        cases.append(((NEG_ZERO, SUBNORMAL, 0, w_odd), inside, inside))

    # all three outside one plane, and exactly on it
    for plane_vertex in (
        (f(5.0), 0, f(1.0), f(4.0)),
        (f(-5.0), 0, f(1.0), f(4.0)),
        (0, f(5.0), f(1.0), f(4.0)),
        (0, f(-5.0), f(1.0), f(4.0)),
        (0, 0, f(-1.0), f(4.0)),
        (0, 0, f(5.0), f(4.0)),
    ):
        cases.append((plane_vertex,) * 3)
        cases.append((plane_vertex, plane_vertex, inside))
    on_plane = (f(4.0), f(-4.0), f(4.0), f(4.0))
    cases.append((on_plane,) * 3)
    cases.append(((f(-4.0), f(4.0), 0, f(4.0)),) * 3)

    # far plane with z and w both negative, in each vertex position
    # The vertex beyond the far plane clears every other outcode, and only
    # the vertex with z <= w < 0 keeps the triangle off the far plane.
    beyond_far   = (0, 0, f(1.0), f(0.9))
    far_negative = (0, 0, f(-0.5), f(-1.0))
    for z, w in ((-1.0, -0.5), (-2.0, -2.0), (-1e20, -3.0)):
        not_far = (0, 0, f(z), f(w))
        for position in range(3):
            others = [beyond_far, far_negative]
            triangle = others[:position] + [not_far] + others[position:]
            cases.append(tuple(triangle))

    # guard band boundary: exactly Glo, one step above and below
    for w_value in (1.0, 3.0, 0.7, 123.456, 1e-20, 1e20):
        w_bits = f(w_value)
        edge = glo(g_pattern, w_bits)
        for x in (edge, next_up(edge), next_down(edge)):
            for sign in (0, 0x80000000):
                vertex = (x | sign, 0, 0, w_bits)
                cases.append((vertex, inside, inside))
                vertex = (0, x | sign, 0, w_bits)
                cases.append((vertex, inside, inside))
    return cases


def vectors(rng):
    configs = [
        (0x46800000, 0x46800000),
        (f(1.0), f(1.0)),
        (f(1.5), f(2.75)),
        (f(1.99), f(1.0078125)),
    ]
    lines = []
    tag = 0
    for gx, gy in configs:
        triangles = special_triangles(gx) + special_triangles(gy)
        for _ in range(1500):
            triangles.append(tuple(random_vertex(rng, m.value(gx)) for _ in range(3)))
        config = m.make_config(gb_x=gx, gb_y=gy)
        for tri in triangles:
            decision = m.classify(tri, config)
            word = CLASS_CODE[decision]
            word = (word << 32) | gy
            word = (word << 32) | gx
            word = (word << 34) | (tag & ((1 << 34) - 1))
            for vertex in reversed(tri):
                for component in reversed(vertex):
                    word = (word << 32) | (component & 0xFFFFFFFF)
            lines.append("%0121x" % word)
            tag = (tag * 2654435761 + 12345) & ((1 << 34) - 1)
    return lines


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "classifier_vectors.hex"
    lines = vectors(random.Random(7))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("f" * 121 + "\n")
    counts = {}
    for line in lines:
        code = int(line, 16) >> 482
        counts[code] = counts.get(code, 0) + 1
    print("%d vectors: discard %d, reject %d, accept %d, clip %d" % (
        len(lines), counts.get(0, 0), counts.get(1, 0), counts.get(2, 0), counts.get(3, 0)))


if __name__ == "__main__":
    main()
