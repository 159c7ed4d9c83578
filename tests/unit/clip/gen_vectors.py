#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : clip engine vectors from the reference model
# ============================================================================
"""Write clip engine test vectors with the polygons of the reference model.

inputs.hex holds one triangle a line, from the top: stress flag (1 bit),
held-output flag (1 bit), expected beats (4 bits, 0 for an empty or
discarded polygon), gy, gx, tag (34 bits) and the three vertices. A line of
all ones ends it. The held-output triangles come last, small polygons
first, and are sent again while the output is stopped.
expect.hex holds the expected vertices (x, y, z, w, b1, b2 from the low bits
up), one a line, in the order of the triangles.
"""
import os
import random
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model")
sys.path.insert(0, MODEL)
import csu_model as m  # noqa: E402
import gen_cases as cases  # noqa: E402
from csu_model import bits  # noqa: E402

INPUT_DIGITS = 122
STRESS, OTHER, HELD = range(3)


def vertex(x, y, z, w):
    return (bits(x), bits(y), bits(z), bits(w))


def shared_edge_pair(rng, config):
    """Two triangles that walk one clipped edge in opposite directions."""
    gx = m.value(config["gb_x"])
    while True:
        inside = vertex(rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(0.1, 0.9), 1.0)
        w = rng.uniform(0.5, 4.0)
        outside = vertex(rng.choice((-1, 1)) * gx * w * rng.uniform(1.1, 3.0),
                         rng.uniform(-1, 1), rng.uniform(-0.5, 1.5) * w, w)
        first = (inside, outside, vertex(rng.uniform(-1, 1), 2.0, 0.5, 1.0))
        second = (outside, inside, vertex(rng.uniform(-1, 1), -2.0, 0.5, 1.0))
        if m.classify(first, config) != m.CLIP or m.classify(second, config) != m.CLIP:
            continue
        left = m.clip(first, config)
        right = m.clip(second, config)
        if not left or not right:
            continue
        made_left = {v[:4] for v in left} - {t[:4] for t in first}
        made_right = {v[:4] for v in right} - {t[:4] for t in second}
        if made_left & made_right:
            return [first, second]


def plane_shared_edge_pair(rng, config, plane):
    """Two triangles sharing an edge that crosses one plane, walked both ways."""
    gx = m.value(config["gb_x"])
    gy = m.value(config["gb_y"])
    while True:
        inside = vertex(rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(0.1, 0.9), 1.0)
        w = rng.uniform(0.5, 4.0)
        x = rng.uniform(-1, 1) * w
        y = rng.uniform(-1, 1) * w
        z = rng.uniform(0.1, 0.9) * w
        beyond = rng.uniform(1.1, 3.0)
        if plane == m.NEAR:
            z = -rng.uniform(0.1, 2.0) * w
        elif plane == m.FAR:
            z = beyond * w
        elif plane in (m.LEFT, m.RIGHT):
            x = (1 if plane == m.RIGHT else -1) * gx * w * beyond
        else:
            y = (1 if plane == m.TOP else -1) * gy * w * beyond
        outside = vertex(x, y, z, w)
        if plane in (m.BOTTOM, m.TOP):
            first_apex = vertex(2.0, rng.uniform(-1, 1), 0.5, 1.0)
            second_apex = vertex(-2.0, rng.uniform(-1, 1), 0.5, 1.0)
        else:
            first_apex = vertex(rng.uniform(-1, 1), 2.0, 0.5, 1.0)
            second_apex = vertex(rng.uniform(-1, 1), -2.0, 0.5, 1.0)
        first = (inside, outside, first_apex)
        second = (outside, inside, second_apex)
        if m.classify(first, config) != m.CLIP or m.classify(second, config) != m.CLIP:
            continue
        left = m.clip(first, config)
        right = m.clip(second, config)
        if not left or not right:
            continue
        made_left = {v[:4] for v in left} - {t[:4] for t in first}
        made_right = {v[:4] for v in right} - {t[:4] for t in second}
        if made_left & made_right:
            return [first, second]


def top_of_range_triangle(rng, config, planes):
    """Guard-plane cuts where 2 g w, a distance of the new vertex, saturates."""
    gx = m.value(config["gb_x"])
    gy = m.value(config["gb_y"])
    while True:
        w = 2.0 ** 123 * rng.uniform(1.0, 1.9)
        tri = [[0.0, 0.0, 0.5 * w, w] for _ in range(3)]
        for corner, plane in enumerate(planes):
            point = tri[corner % 3]
            if plane in (m.LEFT, m.RIGHT):
                beyond = rng.uniform(gx * w / 2.0 ** 127 + 0.02, 1.99) * 2.0 ** 127
                point[0] = beyond if plane == m.RIGHT else -beyond
                point[1] = rng.uniform(-0.5, 0.5) * w
            else:
                beyond = rng.uniform(gy * w / 2.0 ** 127 + 0.02, 1.99) * 2.0 ** 127
                point[1] = beyond if plane == m.TOP else -beyond
                point[0] = rng.uniform(-0.5, 0.5) * w
        tri = tuple(vertex(*point) for point in tri)
        if m.classify(tri, config) == m.CLIP and m.clip(tri, config):
            return tri


def sized_triangles(rng, config, sizes, count):
    """Random clipped triangles whose final polygon has one of the sizes."""
    found = []
    while len(found) < count:
        tri = cases.clipped_triangle(rng, config)
        polygon = m.clip(tri, config)
        if polygon is not None and len(polygon) in sizes:
            found.append(tri)
    return found


def records(rng):
    """(config, triangle, group) in the order they are sent."""
    clip_config = cases.CLIP_CONFIG
    out = []

    # stress stream: one or more planes cut, back to back
    for k in range(300):
        kind = ("near", "far", "guard", "wide", "near", "guard")[k % 6]
        out.append((clip_config, cases.clipped_triangle(rng, clip_config, kind), STRESS))

    # named cases: nine vertices, -0.0, origin, on planes, clipped away,
    # guard-plane overflow, ten-vertex discard, shared edges
    for _, tri in cases.special_clip_triangles():
        out.append((clip_config, tri, OTHER))
    for _ in range(40):
        out.append((clip_config, cases.nine_vertex_triangle(rng, clip_config), OTHER))
    for _ in range(10):
        for tri in shared_edge_pair(rng, clip_config):
            out.append((clip_config, tri, OTHER))

    # triangles that need no pass at all
    for _ in range(20):
        out.append((clip_config, cases.unclipped_triangle(rng, clip_config), OTHER))

    # random kinds under the other configurations
    for config in (cases.MAIN_CONFIG, cases.RANDOM_CONFIG):
        for _ in range(150):
            out.append((config, cases.clipped_triangle(rng, config), OTHER))

    # Review cases, from a generator of their own so that the vectors above
    # stay as they were.
    extra = random.Random(12)
    for plane in range(6):
        for _ in range(3):
            for tri in plane_shared_edge_pair(extra, clip_config, plane):
                out.append((clip_config, tri, OTHER))
    for planes in ((m.LEFT,), (m.LEFT, m.RIGHT), (m.BOTTOM, m.TOP),
                   (m.LEFT, m.RIGHT, m.BOTTOM, m.TOP)):
        for _ in range(3):
            out.append((clip_config, top_of_range_triangle(extra, clip_config, planes), OTHER))
    for rotation in range(3):
        tri = cases.TEN_VERTEX_TRIANGLE[rotation:] + cases.TEN_VERTEX_TRIANGLE[:rotation]
        out.append((clip_config, tri, OTHER))
        out.append((clip_config, tuple(reversed(tri)), OTHER))

    # held-output group: empty and three-vertex polygons, then large ones
    out.extend((clip_config, tri, HELD) for tri in sized_triangles(extra, clip_config, (0, 3), 24))
    out.extend((clip_config, tri, HELD) for tri in sized_triangles(extra, clip_config, (5, 6, 7), 24))
    return out


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    rng = random.Random(11)
    input_lines = []
    expect_lines = []
    sizes = {}
    for number, (config, tri, group) in enumerate(records(rng)):
        polygon = m.clip(tri, config)
        beats = len(polygon) if polygon else 0
        key = "discard" if polygon is None else len(polygon)
        sizes[key] = sizes.get(key, 0) + 1
        tag = (number * 0x9E3779B1) & ((1 << 34) - 1)
        word = (int(group == STRESS) << 1 | int(group == HELD)) << 4 | beats
        word = (word << 32) | config["gb_y"]
        word = (word << 32) | config["gb_x"]
        word = (word << 34) | tag
        for vertex_bits in reversed(tri):
            for component in reversed(vertex_bits):
                word = (word << 32) | component
        input_lines.append("%0*x" % (INPUT_DIGITS, word))
        for clip_vertex in polygon or []:
            value = 0
            for component in reversed(clip_vertex):
                value = (value << 32) | component
            expect_lines.append("%048x" % value)
    input_lines.append("f" * INPUT_DIGITS)
    with open(os.path.join(folder, "inputs.hex"), "w") as handle:
        handle.write("\n".join(input_lines) + "\n")
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write("\n".join(expect_lines) + "\n")
    print("%d triangles, %d vertices; polygon sizes %s" % (
        len(input_lines) - 1, len(expect_lines),
        ", ".join("%s: %d" % (k, sizes[k]) for k in sorted(sizes, key=str))))


if __name__ == "__main__":
    main()
