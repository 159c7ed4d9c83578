# ============================================================================
# test_model.py : self-tests of the reference model
# ============================================================================
import random
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import csu_model as m  # noqa: E402
from csu_model import bits, value  # noqa: E402

MAX = m.MAX_FINITE
NEG_ZERO = 0x80000000
MIN_NORMAL = 0x00800000

CLIP_CONFIG = m.make_config(
    gb_x=bits(16), gb_y=bits(16),
    vp_scale_x=bits(1024), vp_scale_y=bits(1024),
    vp_offset_x=bits(1024), vp_offset_y=bits(1024),
)

TESTS = []
ORIGINAL = {name: getattr(m, name) for name in dir(m) if not name.startswith("__")}


def test(broken_variant):
    """Register a test with the broken variant it must catch."""
    def register(function):
        TESTS.append((function, broken_variant))
        return function
    return register


def pattern(sign, field, fraction):
    return (sign << 31) | (field << 23) | fraction


# ============================================================================
# Independent rounding by fractions
# ============================================================================
def exact(a):
    field = (a >> 23) & 0xFF
    if field == 0:
        return Fraction(0)
    magnitude = Fraction((a & 0x7FFFFF) | (1 << 23)) * Fraction(2) ** (field - 150)
    return -magnitude if a >> 31 else magnitude


def reference_round(q, ties="even", gradual=False):
    """FP32 pattern of q under the block's rules (or a broken variant)."""
    if q == 0:
        return 0
    negative = q < 0
    q = abs(q)
    exponent = q.numerator.bit_length() - q.denominator.bit_length()
    while Fraction(2) ** exponent > q:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= q:
        exponent += 1
    if gradual:
        exponent = max(exponent, -126)
    unit = Fraction(2) ** (exponent - 23)
    whole = q // unit
    rest = q / unit - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2)
                                 and (ties == "away" or whole % 2 == 1)):
        whole += 1
    rounded = whole * unit
    if rounded < Fraction(2) ** -126:
        return 0
    if rounded > exact(MAX):
        return (negative << 31) | MAX
    field_exponent = exponent
    if whole == 1 << 24:
        whole >>= 1
        field_exponent += 1
    return (negative << 31) | ((field_exponent + 127) << 23) | (whole - (1 << 23))


def fraction_operations(**options):
    """Model operations rebuilt on reference_round with the given options."""
    operations = {
        "fp_add": lambda a, b: reference_round(exact(a) + exact(b), **options),
        "fp_sub": lambda a, b: reference_round(exact(a) - exact(b), **options),
        "fp_mul": lambda a, b: reference_round(exact(a) * exact(b), **options),
        "fp_rcp": lambda a: (MAX if exact(a) == 0
                             else reference_round(1 / exact(a), **options)),
    }
    label = "_".join("%s_%s" % item for item in options.items())
    for name, function in operations.items():
        function.__name__ = "%s_%s" % (name, label)
    return operations


def numpy_mul(a, b):
    """float32 product with gradual underflow, flushed afterwards."""
    with np.errstate(all="ignore"):
        product = np.float32(value(a)) * np.float32(value(b))
    result = bits(product)
    if (result >> 23) & 0xFF == 0:
        return 0
    if (result >> 23) & 0xFF == 0xFF:
        return (result & NEG_ZERO) | MAX
    return result


# ============================================================================
# Floating point
# ============================================================================
@test({"fp_add": fraction_operations(ties="away")["fp_add"],
       "fp_mul": fraction_operations(ties="away")["fp_mul"]})
def test_ties():
    one = bits(1.0)
    half_unit = bits(2.0 ** -24)
    assert m.fp_add(one, half_unit) == one
    assert m.fp_add(one + 1, half_unit) == one + 2
    assert m.fp_sub(bits(-1.0), half_unit) == bits(-1.0)
    assert m.fp_i2f((1 << 24) + 1) == bits(2.0 ** 24)
    assert m.fp_i2f((1 << 24) + 3) == bits(2.0 ** 24 + 4)
    assert m.fp_i2f(-(1 << 24) - 1) == bits(-(2.0 ** 24))
    # 1.5 * (1 + 3 * 2^-23) is 1.5 plus four and a half units
    assert m.fp_mul(bits(1.5), bits(1.0 + 3 * 2.0 ** -23)) == bits(1.5) + 4


@test({"fp_mul": numpy_mul})
def test_flush_boundary():
    # significands 4095 * 2^12 and 4097 * 2^11: product (2^24 - 1) * 2^23
    low = pattern(0, 63, 4095 * 2 ** 12 - 2 ** 23)
    high = pattern(0, 64, 4097 * 2 ** 11 - 2 ** 23)
    assert exact(low) * exact(high) == Fraction((1 << 24) - 1, 2 ** 150)
    assert m.fp_mul(low, high) == 0

    # 2^25 - 1 = 601 * 55831: a tie that rounds up to exactly 2^-126
    left = pattern(0, 63, 601 * 2 ** 14 - 2 ** 23)
    right = pattern(0, 64, 55831 * 2 ** 8 - 2 ** 23)
    assert exact(left) * exact(right) == Fraction((1 << 25) - 1, 2 ** 151)
    assert m.fp_mul(left, right) == MIN_NORMAL

    assert m.fp_mul(bits(2.0 ** -63), bits(2.0 ** -63)) == MIN_NORMAL
    assert m.fp_mul(bits(2.0 ** -64), bits(2.0 ** -63)) == 0
    assert m.fp_sub(bits(1.5 * 2.0 ** -126), MIN_NORMAL) == 0
    assert m.fp_add(MIN_NORMAL, MIN_NORMAL) == bits(2.0 ** -125)
    assert m.fp_rcp(bits(2.0 ** 127)) == 0
    assert m.fp_rcp(bits(2.0 ** 126)) == MIN_NORMAL
    assert m.fp_scl(bits(2.0 ** -120), -6) == MIN_NORMAL
    assert m.fp_scl(bits(2.0 ** -120), -8) == 0
    assert m.fp_scl(bits(-1.75 * 2.0 ** -120), -7) == 0


def overflow_to_infinity(a, b):
    result = ORIGINAL["fp_mul"](a, b)
    return 0x7F800000 | (result & NEG_ZERO) if result & 0x7FFFFFFF == MAX else result


@test({"fp_mul": overflow_to_infinity})
def test_saturation():
    big = bits(2.0 ** 127)
    assert m.fp_mul(big, bits(2.0)) == MAX
    assert m.fp_mul(big, bits(-2.0)) == NEG_ZERO | MAX
    assert m.fp_add(MAX, MAX) == MAX
    assert m.fp_sub(NEG_ZERO | MAX, MAX) == NEG_ZERO | MAX
    assert m.fp_add(MAX, bits(2.0 ** 103)) == MAX
    assert m.fp_add(MAX, bits(2.0 ** 102)) == MAX
    assert m.fp_rcp(0) == MAX
    assert m.fp_rcp(1) == MAX
    assert m.fp_scl(big, 1) == MAX
    assert m.fp_i2f(-(1 << 200)) == NEG_ZERO | MAX


def neg_keeping_sign_of_zero(a):
    return a ^ NEG_ZERO


@test({"fp_neg": neg_keeping_sign_of_zero})
def test_signed_zero():
    assert m.fp_neg(0) == 0
    assert m.fp_neg(NEG_ZERO) == 0
    assert m.fp_neg(1) == 0
    assert m.fp_neg(bits(1.0)) == bits(-1.0)
    assert m.fp_add(NEG_ZERO, NEG_ZERO) == 0
    assert m.fp_sub(bits(3.0), bits(3.0)) == 0
    assert m.fp_mul(NEG_ZERO, bits(5.0)) == 0
    assert m.fp_mul(bits(-1.0), 0) == 0
    assert m.fp_scl(NEG_ZERO, -8) == 0
    assert m.fp_i2f(0) == 0
    assert not m.fp_lt(NEG_ZERO, 0)
    assert not m.fp_lt(0, NEG_ZERO)
    # left plane of a vertex at the origin
    assert not m.fp_lt(NEG_ZERO, m.fp_neg(0))


def lt_with_subnormals(a, b):
    return value(a) < value(b)


@test({"fp_lt": lt_with_subnormals})
def test_subnormal_operands():
    tiny = 0x00000001
    negative_tiny = 0x80400000
    assert m.fp_add(tiny, bits(1.0)) == bits(1.0)
    assert m.fp_add(0x00400000, 0x00400000) == 0
    assert m.fp_mul(0x007FFFFF, bits(2.0 ** 100)) == 0
    assert m.fp_rcp(tiny) == MAX
    assert m.fp_f2x(0x007FFFFF) == 0
    assert m.fp_neg(negative_tiny) == 0
    assert not m.fp_lt(negative_tiny, 0)
    assert not m.fp_lt(0, tiny)
    assert m.fp_lt(bits(-1.0), 0)
    assert m.fp_lt(MIN_NORMAL, MIN_NORMAL + 1)
    assert m.fp_lt(NEG_ZERO | MIN_NORMAL, tiny)


def f2x_half_up(a):
    return int(np.clip(np.floor(value(a) * 256 + 0.5), m.F2X_MIN, m.F2X_MAX))


@test({"fp_f2x": f2x_half_up})
def test_f2x():
    assert m.fp_f2x(bits(0.5 / 256)) == 0
    assert m.fp_f2x(bits(1.5 / 256)) == 2
    assert m.fp_f2x(bits(2.5 / 256)) == 2
    assert m.fp_f2x(bits(-1.5 / 256)) == -2
    assert m.fp_f2x(bits(-2.5 / 256)) == -2
    assert m.fp_f2x(bits(1.0)) == 256
    assert m.fp_f2x(bits(32767.99609375)) == m.F2X_MAX
    assert m.fp_f2x(bits(32768.0)) == m.F2X_MAX
    assert m.fp_f2x(bits(-32768.0)) == m.F2X_MIN
    assert m.fp_f2x(bits(-40000.0)) == m.F2X_MIN
    assert m.fp_f2x(MAX) == m.F2X_MAX
    assert m.fp_f2x(NEG_ZERO | MAX) == m.F2X_MIN
    assert m.fp_f2x(NEG_ZERO) == 0


def random_operand(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice((0, NEG_ZERO, 1, NEG_ZERO | 0x7FFFFF, MAX, MIN_NORMAL))
    if choice < 0.35:
        field = rng.randint(1, 254)
    elif choice < 0.55:
        field = rng.choice((rng.randint(1, 30), rng.randint(224, 254)))
    else:
        field = rng.randint(120, 134)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.1:
        fraction &= ~0xFFF
    return pattern(rng.getrandbits(1), field, fraction)


@test(fraction_operations(ties="away"))
def test_random_against_fractions():
    rng = random.Random(2024)
    for _ in range(4000):
        a = random_operand(rng)
        b = random_operand(rng)
        if rng.random() < 0.3:
            b = (a & 0xFF800000) | rng.getrandbits(23)
        assert m.fp_add(a, b) == reference_round(exact(a) + exact(b)), (a, b)
        assert m.fp_sub(a, b) == reference_round(exact(a) - exact(b)), (a, b)
        assert m.fp_mul(a, b) == reference_round(exact(a) * exact(b)), (a, b)
        expected = MAX if exact(a) == 0 else reference_round(1 / exact(a))
        assert m.fp_rcp(a) == expected, a
        assert m.fp_lt(a, b) == (exact(a) < exact(b)), (a, b)
        n = rng.randint(-(1 << 50), 1 << 50) >> rng.randint(0, 50)
        assert m.fp_i2f(n) == reference_round(Fraction(n)), n
        k = rng.randint(-20, 4)
        assert m.fp_scl(a, k) == reference_round(exact(a) * Fraction(2) ** k), (a, k)


# ============================================================================
# Classifier
# ============================================================================
def vertex(x, y, z, w):
    return (bits(x), bits(y), bits(z), bits(w))


def finite_unless_nan(word):
    return (word & 0x7FFFFFFF) <= 0x7F800000


@test({"is_finite": finite_unless_nan})
def test_classifier():
    inside = vertex(0.25, -0.25, 0.5, 1.0)
    config = m.make_config(gb_x=bits(2.0), gb_y=bits(2.0))
    tri = (inside, vertex(-0.5, 0.5, 0.25, 1.0), vertex(0.0, 0.0, 0.75, 2.0))
    assert m.classify(tri, config) == m.ACCEPT

    infinite = (0x7F800000, bits(0.0), bits(0.5), bits(1.0))
    nan = (bits(0.0), bits(0.0), bits(0.5), 0x7FC00001)
    assert m.classify((inside, inside, infinite), config) == m.DISCARD
    assert m.classify((nan, inside, inside), config) == m.DISCARD

    # rejection on each plane, including a -0.0 that is inside
    far_away = [vertex(0, 0, -1, 1), vertex(0, 0, 2, 1), vertex(-2, 0, 0.5, 1),
                vertex(2, 0, 0.5, 1), vertex(0, -2, 0.5, 1), vertex(0, 2, 0.5, 1)]
    for plane, outside in enumerate(far_away):
        assert m.outside_view(outside)[plane]
        assert m.classify((outside, outside, outside), config) == m.REJECT
    on_near = (bits(0.0), bits(0.0), NEG_ZERO, bits(1.0))
    assert m.classify((far_away[0], far_away[0], on_near), config) == m.CLIP
    assert m.classify((on_near, inside, inside), config) == m.ACCEPT

    # vertices on different planes: clipped, not rejected
    spread = (vertex(-3, 0, 0.5, 1), vertex(3, 0, 0.5, 1), inside)
    assert m.classify(spread, config) == m.CLIP


def glo_full_precision(c, g, w):
    if m._operand(w) is None or m._operand(w)[0]:
        return m._operand(c) is None
    return abs(exact(c)) <= exact(g) * exact(w)


@test({"within_glo": glo_full_precision})
def test_trivial_accept_bound():
    # g = 3.0 (dn8 = 192), w = 1.0078125 (dn8 = 129): Glo = 192 * 129 * 2^-13
    g = bits(3.0)
    w = bits(1.0078125)
    glo = Fraction(192 * 129, 2 ** 13)
    assert glo == Fraction(3 * 129, 128) and exact(g) * exact(w) == glo
    config = m.make_config(gb_x=g, gb_y=g)
    at_glo = bits(float(glo))
    assert m.within_glo(at_glo, g, w)
    assert m.within_glo(at_glo ^ NEG_ZERO, g, w)
    assert not m.within_glo(at_glo + 1, g, w)

    # w = 1.0 + 2^-9 keeps dn8 = 128, so Glo = 3 while g * w is larger
    w_fine = bits(1.0 + 2.0 ** -9)
    x_between = bits(3.0 + 2.0 ** -20)
    assert exact(x_between) < exact(g) * exact(w_fine)
    assert not m.within_glo(x_between, g, w_fine)
    tri = ((x_between, 0, bits(0.5), w_fine), vertex(0, 0, 0.5, 1), vertex(0, 1, 0.5, 1))
    assert m.classify(tri, config) == m.CLIP
    assert m.within_glo(0, g, 0)
    assert not m.within_glo(1 << 23, g, 0)


# ============================================================================
# Setup and packet
# ============================================================================
# Viewport scale 8 and offset 16 + 2^-9 put every X on a half unit, so the
# rounding of f2x shows in X.
HAND_CONFIG = m.make_config(
    vp_scale_x=bits(8.0), vp_scale_y=bits(8.0),
    vp_offset_x=bits(16.0 + 2.0 ** -9), vp_offset_y=bits(16.0),
)
HAND_TRI = (vertex(-2, -2, 1, 2), vertex(2, -2, 1, 2), vertex(0, 2, 0, 2))


def hand_packet(tag, back, x0, y0, a, b, c, planes):
    packet = tag | back << 34 | (x0 & 0xFFFFFF) << 39 | (y0 & 0xFFFFFF) << 63
    base = 87
    for k in range(3):
        packet |= (a[k] & (2 ** 25 - 1)) << base
        packet |= (b[k] & (2 ** 25 - 1)) << (base + 25)
        packet |= (c[k] & (2 ** 49 - 1)) << (base + 50)
        base += 99
    for word in planes:
        packet |= bits(word) << base
        base += 32
    return packet


@test({"fp_f2x": f2x_half_up})
def test_hand_triangle():
    # X = 2048.5, 6144.5, 4096.5 round to even, Y = 2048, 2048, 6144
    expected = hand_packet(
        tag=0x2_DEAD_BEEF, back=0, x0=2048, y0=2048,
        a=(-4096, 4096, 0),
        b=(-2048, -2048, 4096),
        c=(6144 * 6144 - 4096 * 2048, 4096 * 2048 - 2048 * 6144,
           2048 * 2048 - 6144 * 2048),
        planes=(0.5, 0.0, -1 / 32,      # z / w
                0.5, 0.0, 0.0,          # 1 / w
                0.0, 1 / 32, -1 / 64,   # b1 / w
                0.0, 0.0, 1 / 32),      # b2 / w
    )
    vertices = m.unclipped_vertices(HAND_TRI)
    assert m.setup(vertices, HAND_CONFIG, tag=0x2_DEAD_BEEF) == expected
    assert m.setup_fields(vertices, HAND_CONFIG)["area"] == 1 << 24

    # area in pixels is exact: 16 x 16 / 2, so each edge holds at the vertices
    fields = m.unpack_packet(expected)
    screen = ((2048, 2048), (6144, 2048), (4096, 6144))
    for k in range(3):
        for j, (sx, sy) in enumerate(screen):
            edge = fields["a%d" % k] * sx + fields["b%d" % k] * sy + fields["c%d" % k]
            assert (edge > 0) == (j == k) and edge >= 0

    front_culled = m.make_config(**dict(HAND_CONFIG, cull=2))
    back_culled = m.make_config(**dict(HAND_CONFIG, cull=1))
    assert m.setup(vertices, front_culled) is None
    assert m.setup(vertices, back_culled) == expected & ~(2 ** 34 - 1)


def setup_without_negation(tri, config=m.DEFAULT_CONFIG, tag=0):
    fields = ORIGINAL["setup_fields"](tri, config, tag)
    if fields is not None and fields["back"]:
        for name in ("a", "b", "c"):
            fields[name] = [-e for e in fields[name]]
    return fields


@test({"setup_fields": setup_without_negation})
def test_back_face():
    front = m.unclipped_vertices(HAND_TRI)
    back = (front[0], front[2], front[1])
    fields = m.unpack_packet(m.setup(back, HAND_CONFIG))
    assert fields["back"] == 1
    screen = ((2048, 2048), (4096, 6144), (6144, 2048))
    centre = (4096, 3413)
    for k in range(3):
        edge = fields["a%d" % k] * centre[0] + fields["b%d" % k] * centre[1] \
            + fields["c%d" % k]
        assert edge > 0
        assert fields["a%d" % k] * screen[k][0] + fields["b%d" % k] * screen[k][1] \
            + fields["c%d" % k] > 0
    assert m.setup(back, m.make_config(**dict(HAND_CONFIG, cull=1))) is None
    assert m.setup(back, m.make_config(**dict(HAND_CONFIG, cull=2))) is not None

    # gradients do not depend on the vertex order
    assert fields["b1r_dudx"] == bits(1 / 32)
    assert fields["b1r_dudy"] == bits(-1 / 64)
    assert fields["b2r_dudy"] == bits(1 / 32)

    # a zero area and a w below the floor both give no packet
    assert m.setup((front[0], front[1], front[0]), HAND_CONFIG) is None
    low_w = (front[0], front[1], front[2][:3] + (bits(2.0 ** -21),) + front[2][4:])
    assert m.setup(low_w, HAND_CONFIG) is None


def shifted_layout():
    return tuple((name, low + (1 if low >= 384 else 0), width)
                 for name, low, width in ORIGINAL["PACKET_LAYOUT"])


@test({"PACKET_LAYOUT": shifted_layout()})
def test_packet_layout():
    fields = {"tag": (1 << 34) - 1, "back": 1, "x0": -1, "y0": -(1 << 23),
              "a": [1, -1, (1 << 24) - 1], "b": [-(1 << 24), 2, 3],
              "c": [(1 << 48) - 1, -(1 << 48), 5],
              "planes": [(1, 2, 3), (4, 5, 6), (7, 8, 9), (10, 11, 0xFFFFFFFF)]}
    packet = m.pack_packet(fields)
    assert packet < 1 << 768
    assert packet & ((1 << 35) - 1) == (1 << 35) - 1
    assert (packet >> 35) & 0xF == 0
    assert (packet >> 39) & 0xFFFFFF == 0xFFFFFF
    assert (packet >> 63) & 0xFFFFFF == 0x800000
    assert (packet >> 384) & 0xFFFFFFFF == 1
    assert (packet >> 736) == 0xFFFFFFFF
    assert (packet >> 480) & 0xFFFFFFFF == 4
    flat = m.unpack_packet(packet)
    assert flat["c1"] == -(1 << 48) and flat["b0"] == -(1 << 24)
    assert flat["b2r_dudx"] == 11


# ============================================================================
# Clip engine
# ============================================================================
def clip_pass_walk_order(polygon, plane, config):
    emitted = []
    for i in range(len(polygon)):
        a = polygon[i]
        b = polygon[(i + 1) % len(polygon)]
        a_in = not m.is_outside(a[1][plane])
        b_in = not m.is_outside(b[1][plane])
        if a_in:
            emitted.append(a)
        if a_in != b_in:
            emitted.append(m.intersect(a, b, plane, config))
    return emitted if len(emitted) <= m.MAX_POLYGON else None


SHARED_A = vertex(1, 0, 1, 1)
SHARED_B = vertex(0, 0, -2, 1)


@test({"clip_pass": clip_pass_walk_order})
def test_shared_edge():
    first = (SHARED_A, SHARED_B, vertex(0, 1, 0.5, 1))
    second = (SHARED_B, SHARED_A, vertex(0, -1, 0.5, 1))
    assert m.classify(first) == m.CLIP and m.classify(second) == m.CLIP
    left = m.clip(first)
    right = m.clip(second)
    on_plane = [v[:4] for v in left if v[m.Z] == 0]
    assert on_plane and on_plane[0] in [v[:4] for v in right]

    # walked from B the edge gives another x
    distance_a = m.distances(SHARED_A + (0, 0), m.DEFAULT_CONFIG)
    distance_b = m.distances(SHARED_B + (0, 0), m.DEFAULT_CONFIG)
    t = m.fp_mul(distance_b[0], m.fp_rcp(m.fp_sub(distance_b[0], distance_a[0])))
    x_from_b = m.fp_add(SHARED_B[0], m.fp_mul(t, m.fp_sub(SHARED_A[0], SHARED_B[0])))
    assert x_from_b != on_plane[0][m.X]
    assert on_plane[0][m.X] == m.fp_sub(bits(1.0), m.fp_rcp(bits(3.0)))


GUARD_A = vertex(-2.0 ** 24, 0, 0.5, 2.0 ** 20)
GUARD_P = vertex(2.5, 0, 0.01, 0.035)
GUARD_C = vertex(0, 1, 0.5, 1)


def screen_x(v, config):
    r = m.fp_rcp(v[m.W])
    return m.fp_add(m.fp_mul(m.fp_mul(v[m.X], r), config["vp_scale_x"]),
                    config["vp_offset_x"])


def leave_off_plane(vertex_list, plane, config):
    if plane != m.RIGHT:
        ORIGINAL["place_on_plane"](vertex_list, plane, config)


@test({"place_on_plane": leave_off_plane})
def test_guard_plane_overflow():
    config = CLIP_CONFIG
    a = GUARD_A + (0, 0)
    p = GUARD_P + (m.ONE, 0)
    distance_a = m.distances(a, config)
    distance_p = m.distances(p, config)
    assert not m.is_outside(distance_a[m.RIGHT]) and m.is_outside(distance_p[m.RIGHT])
    crossing, _ = m.intersect((a, distance_a), (p, distance_p), m.RIGHT, config)
    assert crossing[m.X] == m.fp_mul(config["gb_x"], crossing[m.W])
    assert value(screen_x(crossing, config)) == 17 * 1024
    assert m.fp_f2x(screen_x(crossing, config)) < m.F2X_MAX

    # the same crossing left off the plane: x / w = 32, off the 16.8 range
    loose = list(crossing)
    loose[m.X] = m.fp_add(a[m.X], m.fp_mul(
        m.fp_mul(distance_a[m.RIGHT],
                 m.fp_rcp(m.fp_sub(distance_a[m.RIGHT], distance_p[m.RIGHT]))),
        m.fp_sub(p[m.X], a[m.X])))
    assert value(loose[m.X]) / value(loose[m.W]) == 32.0
    assert m.fp_f2x(screen_x(loose, config)) == m.F2X_MAX

    tri = (GUARD_A, GUARD_P, GUARD_C)
    assert m.classify(tri, config) == m.CLIP
    polygon = m.clip(tri, config)
    assert len(polygon) == 4
    for fanned in m.fan(polygon):
        fields = m.setup_fields(fanned, config)
        assert fields is not None and max(fields["screen_x"]) < m.F2X_MAX


def clip_every_plane(tri, config=m.DEFAULT_CONFIG, trace=None):
    polygon = [(full, m.distances(full, config)) for full in m.unclipped_vertices(tri)]
    for plane in range(6):
        if any(m.is_outside(d[plane]) for _, d in polygon):
            polygon = m.clip_pass(polygon, plane, config)
            if polygon is None:
                return None
            if len(polygon) < 3:
                return []
    return [v for v, _ in polygon]


# a near pass that is final leaves a vertex outside a later plane
FINAL_PASS_TRI = ((0x3FFF37B6, 0xBFFF37B6, 0xBD777812, 0x3DFF37B6),
                  (0x4C4567BD, 0x4C4567BF, 0x4A4567BF, 0x4A4567BF),
                  (0xCC8E1FB3, 0xCB118AA6, 0x4A8E1FB3, 0x4A8E1FB3))

# rounding makes the last pass see two outside runs
TEN_VERTEX_TRI = ((0xCD2BC2E2, 0x4DC0FFB1, 0x4B21B2D3, 0x4B062CC3),
                  (0x4437D7DB, 0xC437D762, 0x42146866, 0x4237D760),
                  (0xC19E3FBE, 0xC110E9F8, 0xBC30C807, 0x3F10E9FE))


def nine_vertex_tri():
    # hexagonal section of the guard box at w = 1, cut by a larger triangle
    u = np.array([1, -1, 0]) / np.sqrt(2)
    v = np.array([1, 1, -2]) / np.sqrt(6)
    corners = []
    for k in range(3):
        angle = 2 * np.pi * k / 3
        point = 0.5 + 2 * 0.66 * (np.cos(angle) * u + np.sin(angle) * v)
        corners.append(vertex(32 * (point[0] - 0.5), 32 * (point[1] - 0.5), point[2], 1.0))
    return tuple(corners)


@test({"clip": clip_every_plane})
def test_clip_passes():
    config = CLIP_CONFIG
    trace = []
    polygon = m.clip(FINAL_PASS_TRI, config, trace)
    assert trace == [(m.NEAR, True, 4)]
    assert any(m.is_outside(d) for v in polygon for d in m.distances(v, config)[1:])

    trace = []
    polygon = m.clip(nine_vertex_tri(), config, trace)
    assert [plane for plane, _, _ in trace] == list(range(6))
    assert len(polygon) == 9 and len(m.fan(polygon)) == 7

    trace = []
    assert m.clip(TEN_VERTEX_TRI, config, trace) is None
    assert trace[-1] == (m.TOP, True, None)

    # no plane cut: the input triangle comes back with its weights
    w = 1.0 + 2.0 ** -9
    loose = (vertex(16 * w, 0, 0.5, w), vertex(0, 0, 0.5, 1), vertex(0, 1, 0.5, 1))
    assert m.classify(loose, config) == m.CLIP
    assert m.clip(loose, config) == list(m.unclipped_vertices(loose))

    # left and top guard planes remove all of it
    corner = (vertex(-40, 0, 0.5, 1), vertex(0, 40, 0.5, 1), vertex(-40, 40, 0.5, 1))
    assert m.classify(corner, config) == m.CLIP
    assert m.clip(corner, config) == []


@test({"clip": clip_every_plane})
def test_degenerate_clips():
    config = CLIP_CONFIG

    # z = -0.0 and +0.0 are both inside the near plane
    tri = ((0, 0, NEG_ZERO, bits(1.0)), vertex(1, 0, 0, 1), vertex(0, 1, -1, 1))
    polygon = m.clip(tri, config)
    assert len(polygon) == 4
    assert polygon[0] == (0, 0, NEG_ZERO, bits(1.0), 0, 0)
    assert polygon[3][:4] == (0, 0, 0, bits(1.0))

    # an edge through the clip-space origin reaches w = 0 and is culled
    tri = (vertex(1, 1, 1, 1), vertex(-1, -1, -1, -1), vertex(0, 0, 0.5, 1))
    polygon = m.clip(tri, config)
    assert (0, 0, 0, 0) in [v[:4] for v in polygon]
    for fanned in m.fan(polygon):
        if (0, 0, 0, 0) in [v[:4] for v in fanned]:
            assert m.setup(fanned, config) is None

    # vertices on the planes are inside; w = 1 + 2^-9 keeps them off trivial accept
    w = 1.0 + 2.0 ** -9
    tri = (vertex(16 * w, 0, 0, w), vertex(-16 * w, 16 * w, w, w),
           vertex(0, -16 * w, 0.5, w))
    assert m.classify(tri, config) == m.CLIP
    assert m.clip(tri, config) == list(m.unclipped_vertices(tri))

    # the final-pass rule matters for this one
    assert len(m.clip(FINAL_PASS_TRI, config)) == 4


# ============================================================================
# Stream
# ============================================================================
def run_with_final_values(stream, config=m.DEFAULT_CONFIG):
    writes = [record for record in stream if record[0] == "vertex"]
    triangles = [record for record in stream if record[0] == "triangle"]
    return ORIGINAL["run"](writes + triangles, config)


@test({"run": run_with_final_values})
def test_position_cache():
    inside = [vertex(0, 0, 0.5, 1), vertex(0.5, 0, 0.5, 1), vertex(0, 0.5, 0.5, 1)]
    outside = [vertex(0, 0, -1, 1), vertex(0.5, 0, -1, 1), vertex(0, 0.5, -1, 1)]
    stream = [("vertex", 1023, inside[0]), ("vertex", 4, inside[1]),
              ("vertex", 8, inside[2]),
              ("triangle", (1023, 4, 8), 1),
              ("vertex", 8, outside[2]), ("vertex", 4, outside[1]),
              ("triangle", (1023, 4, 8), 2),
              ("vertex", 1023, outside[0]),
              ("triangle", (8, 4, 1023), 3)]
    results = m.run(stream)
    assert [r.classification for r in results] == [m.ACCEPT, m.CLIP, m.REJECT]
    assert len(results[0].packets) == 1 and results[0].flags == [2]
    assert results[1].flags[-1] == 3
    assert m.unpack_packet(results[0].packets[0])["tag"] == 1
    try:
        m.run([("triangle", (0, 1, 2), 0)])
    except KeyError:
        pass
    else:
        raise AssertionError("unwritten slot read")


# ============================================================================
# Runner
# ============================================================================
# Every test runs twice: on the model, where it must pass, and on a broken
# variant of the model, where it must fail. A broken variant that passes
# means the test cannot see the fault it was written for.


def main():
    failures = 0
    for function, variant in TESTS:
        name = function.__name__
        try:
            function()
        except Exception as error:  # noqa: BLE001
            print("FAIL  %-30s %r" % (name, error))
            failures += 1
            continue

        for attribute, replacement in variant.items():
            setattr(m, attribute, replacement)
        try:
            function()
            caught = None
        except Exception as error:  # noqa: BLE001
            caught = "%s at line %d" % (type(error).__name__,
                                        traceback.extract_tb(error.__traceback__)[1].lineno)
        finally:
            for attribute in variant:
                setattr(m, attribute, ORIGINAL[attribute])

        broken = ", ".join("%s=%s" % (attribute, getattr(replacement, "__name__", "table"))
                           for attribute, replacement in variant.items())
        if caught:
            print("pass  %-30s broken %s: %s" % (name, broken, caught))
        else:
            print("FAIL  %-30s broken %s not caught" % (name, broken))
            failures += 1

    print("%d tests, %d failures" % (len(TESTS), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
