#!/usr/bin/env python3
# ============================================================================
# gen_setup_vectors.py : setup pipe vectors from the reference model
# ============================================================================
"""Write setup pipe test vectors with the packets of the reference model.

The first line holds the vector count. Each further line is one hexadecimal
word of 1580 bits holding, from the top: 2 zero bits, the configuration
(w floor, cull, y offset, x offset, y scale, x scale, 32 bits each), the
cull flag, the dispatched triangle (slot, tag, v2, v1, v0 with the vertex
fields b2, b1, w, z, y, x) and the expected packet (zero when culled).
Triangles of one configuration follow each other.
"""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import csu_model as model  # noqa: E402

ONE = 0x3F800000
NEG_ZERO = 0x80000000
UNCLIPPED_WEIGHTS = ((0, 0), (ONE, 0), (0, ONE))


def bits(value):
    return model.bits(value)


# ---------------------------------------------------------------- configs
def random_config(rng, cull):
    kind = rng.randrange(4)
    if kind == 0:
        scale_x, scale_y, offset_x, offset_y = 960.0, -540.0, 960.0, 540.0
    elif kind == 1:
        scale_x, scale_y, offset_x, offset_y = 64.0, 64.0, 0.0, 0.0
    elif kind == 2:
        scale_x = rng.uniform(1.0, 8192.0)
        scale_y = -rng.uniform(1.0, 8192.0)
        offset_x = rng.uniform(-8192.0, 8192.0)
        offset_y = rng.uniform(-8192.0, 8192.0)
    else:
        scale_x = rng.choice((1.0, -1.0)) * 2.0 ** rng.uniform(-4, 14)
        scale_y = rng.choice((1.0, -1.0)) * 2.0 ** rng.uniform(-4, 14)
        offset_x = rng.uniform(-40000.0, 40000.0)
        offset_y = rng.uniform(-40000.0, 40000.0)
    floor_kind = rng.randrange(6)
    if floor_kind == 0:
        w_floor = bits(2.0 ** -20)
    elif floor_kind == 1:
        w_floor = bits(rng.uniform(0.01, 1.0))
    elif floor_kind == 2:
        w_floor = 0
    elif floor_kind == 3:
        w_floor = NEG_ZERO
    elif floor_kind == 4:
        w_floor = bits(-rng.uniform(0.1, 10.0))
    else:
        w_floor = 0x00000123
    return model.make_config(
        vp_scale_x=bits(scale_x), vp_scale_y=bits(scale_y),
        vp_offset_x=bits(offset_x), vp_offset_y=bits(offset_y),
        cull=cull, w_floor=w_floor)


# ---------------------------------------------------------------- triangles
def perspective_vertex(rng, nx, ny, w):
    depth = rng.uniform(0.0, 1.0)
    return [bits(nx * w), bits(ny * w), bits(depth * w), bits(w)]


def with_weights(rng, vertices, clipped):
    tri = []
    for k, vertex in enumerate(vertices):
        if clipped:
            b1 = bits(rng.uniform(0.0, 1.0)) if rng.randrange(8) else 0
            b2 = bits(rng.uniform(0.0, 1.0)) if rng.randrange(8) else 0
        else:
            b1, b2 = UNCLIPPED_WEIGHTS[k]
        tri.append(tuple(vertex) + (b1, b2))
    return tri


def random_pattern(rng, low=0, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def make_triangle(rng, config):
    kind = rng.randrange(14) - 4
    floor = model.value(config["w_floor"])
    if kind <= 2:
        # ordinary triangle
        size = rng.choice((0.002, 0.05, 0.5, 2.0))
        cx, cy = rng.uniform(-1, 1), rng.uniform(-1, 1)
        vertices = [perspective_vertex(rng, cx + rng.uniform(-size, size),
                                       cy + rng.uniform(-size, size),
                                       rng.uniform(0.2, 50.0)) for _ in range(3)]
    elif kind == 3:
        # sub-pixel triangles snap to zero area often
        cx, cy = rng.uniform(-1, 1), rng.uniform(-1, 1)
        size = rng.choice((1e-7, 1e-5, 1e-4))
        w = rng.uniform(0.5, 2.0)
        vertices = [perspective_vertex(rng, cx + rng.uniform(-size, size),
                                       cy + rng.uniform(-size, size), w) for _ in range(3)]
    elif kind == 4:
        # repeated or collinear vertices
        a = perspective_vertex(rng, rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(1, 4))
        b = perspective_vertex(rng, rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(1, 4))
        vertices = rng.choice(([a, a, b], [a, b, b], [a, b, a], [a, a, a]))
        vertices = [list(v) for v in vertices]
    elif kind == 5:
        # w at, above and below the floor
        vertices = [perspective_vertex(rng, rng.uniform(-1, 1), rng.uniform(-1, 1),
                                       rng.uniform(0.5, 4)) for _ in range(3)]
        k = rng.randrange(3)
        choice = rng.randrange(6)
        if choice == 0:
            vertices[k][3] = config["w_floor"]
        elif choice == 1:
            vertices[k][3] = 0
        elif choice == 2:
            vertices[k][3] = NEG_ZERO
        elif choice == 3:
            vertices[k][3] = bits(-rng.uniform(0.1, 4))
        elif choice == 4:
            vertices[k][3] = 0x00000400
        elif floor > 0:
            vertices[k][3] = bits(floor * rng.uniform(0.5, 1.5))
    elif kind == 6:
        # positions far outside the 16.8 range
        vertices = [perspective_vertex(rng, rng.uniform(-1, 1) * 10.0 ** rng.uniform(0, 6),
                                       rng.uniform(-1, 1) * 10.0 ** rng.uniform(0, 6),
                                       rng.uniform(0.001, 2)) for _ in range(3)]
    elif kind == 7:
        # tiny and huge w
        vertices = [perspective_vertex(rng, rng.uniform(-1, 1), rng.uniform(-1, 1),
                                       2.0 ** rng.uniform(-19, 60)) for _ in range(3)]
    else:
        # any finite patterns
        vertices = [[random_pattern(rng) for _ in range(3)] + [random_pattern(rng, 60, 200)]
                    for _ in range(3)]
        for v in vertices:
            if rng.randrange(8):
                v[3] &= 0x7FFFFFFF
    clipped = rng.randrange(3) == 0
    tri = with_weights(rng, vertices, clipped)
    if kind == 9:
        tri = [tuple(v[:4]) + (random_pattern(rng), random_pattern(rng)) for v in tri]
    return tri


# ---------------------------------------------------------------- packing
def disp_word(tri, slot, tag):
    word = (slot << 34) | tag
    for vertex in reversed(tri):
        x, y, z, w, b1, b2 = vertex
        word = (word << 192) | (b2 << 160) | (b1 << 128) | (w << 96) | (z << 64) | (y << 32) | x
    return word


def config_word(config):
    word = 0
    for name in ("w_floor", "cull", "vp_offset_y", "vp_offset_x", "vp_scale_y", "vp_scale_x"):
        word = (word << 32) | config[name]
    return word


def case_of(config, tri):
    """Name of the path that a triangle takes through the pipe."""
    if any(model.fp_lt(vertex[3], config["w_floor"]) for vertex in tri):
        return "w floor"
    fields = model.setup_fields(tri, model.make_config(**dict(config, cull=0)))
    if fields is None:
        return "zero area"
    limits = (model.F2X_MIN, model.F2X_MAX)
    saturated = any(p in limits for p in fields["screen_x"] + fields["screen_y"])
    side = "back" if fields["back"] else "front"
    culled = config["cull"] & (1 if fields["back"] else 2)
    return "%s %s%s" % (side, "culled" if culled else "kept", ", saturated" if saturated else "")


def record(config, tri, slot, tag):
    packet = model.setup(tri, config, tag)
    culled = packet is None
    word = config_word(config)
    word = (word << 1) | int(culled)
    word = (word << 617) | disp_word(tri, slot, tag)
    word = (word << 768) | (0 if culled else packet)
    return word, culled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="file to write")
    parser.add_argument("--groups", type=int, default=200)
    parser.add_argument("--per-group", type=int, default=150)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words = []
    culled = 0
    cases = {}
    for group in range(args.groups):
        config = random_config(rng, (0, 1, 2, 0, 1, 2, 3)[group % 7])
        for _ in range(args.per_group):
            tri = make_triangle(rng, config)
            word, is_culled = record(config, tri, rng.getrandbits(7), rng.getrandbits(34))
            words.append(word)
            culled += is_culled
            case = case_of(config, tri)
            cases[case] = cases.get(case, 0) + 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("%0395x\n" % len(words))
        for word in words:
            out.write("%0395x\n" % word)
    print("setup: %d vectors, %d culled" % (len(words), culled))
    for case in sorted(cases):
        print("  %-28s %d" % (case, cases[case]))


if __name__ == "__main__":
    main()
