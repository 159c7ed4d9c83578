# ============================================================================
# csu_model.py : bit-exact reference model of the clip and setup unit
# ============================================================================
import struct

import numpy as np

# ---------------------------------------------------------------- constants
MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
MAX_FINITE = 0x7F7FFFFF
ONE = 0x3F800000
HIDDEN = 1 << 23

F2X_MIN = -(1 << 23)
F2X_MAX = (1 << 23) - 1


# ============================================================================
# Conversions
# ============================================================================
def bits(number):
    """FP32 bit pattern of a Python or numpy float."""
    return struct.unpack("<I", struct.pack("<f", np.float32(number)))[0]


def value(pattern):
    """Python float of an FP32 bit pattern."""
    return float(struct.unpack("<f", struct.pack("<I", pattern & MASK32))[0])


def is_finite(pattern):
    return (pattern >> 23) & 0xFF != 0xFF


def to_signed(word, width):
    word &= (1 << width) - 1
    return word - (1 << width) if word >> (width - 1) else word


# ============================================================================
# Exact rounding
# ============================================================================
def _operand(a):
    """(negative, significand, exponent) with value sig * 2^exp; None for zero."""
    a &= MASK32
    field = (a >> 23) & 0xFF
    if field == 0xFF:
        raise ValueError("non-finite operand 0x%08x" % a)
    if field == 0:
        return None
    return (a >> 31, (a & 0x7FFFFF) | HIDDEN, field - 150)


def _round(negative, numerator, denominator, exponent):
    """Round numerator / denominator * 2^exponent to FP32.

    The significand is rounded to 24 bits with an unbounded exponent, then
    flushed below 2^-126 and saturated above the largest finite value.
    """
    if numerator == 0:
        return 0
    shift = 24 - (numerator.bit_length() - denominator.bit_length())
    while True:
        if shift >= 0:
            scaled_den = denominator
            quotient, remainder = divmod(numerator << shift, denominator)
        else:
            scaled_den = denominator << -shift
            quotient, remainder = divmod(numerator, scaled_den)
        if quotient >= 1 << 24:
            shift -= 1
        elif quotient < HIDDEN:
            shift += 1
        else:
            break

    twice = remainder << 1
    if twice > scaled_den or (twice == scaled_den and quotient & 1):
        quotient += 1
        if quotient == 1 << 24:
            quotient = HIDDEN
            shift -= 1

    field = exponent - shift + 150
    if field < 1:
        return 0
    if field > 254:
        return (negative << 31) | MAX_FINITE
    return (negative << 31) | (field << 23) | (quotient - HIDDEN)


def _signed_sum(a, b, negate_b):
    x = _operand(a)
    y = _operand(b)
    if y is not None and negate_b:
        y = (y[0] ^ 1, y[1], y[2])
    if x is None and y is None:
        return 0
    terms = [t for t in (x, y) if t is not None]
    low = min(t[2] for t in terms)
    total = 0
    for negative, significand, exponent in terms:
        term = significand << (exponent - low)
        total += -term if negative else term
    return _round(int(total < 0), abs(total), 1, low)


# ============================================================================
# Operations
# ============================================================================
def fp_add(a, b):
    return _signed_sum(a, b, False)


def fp_sub(a, b):
    return _signed_sum(a, b, True)


def fp_mul(a, b):
    x = _operand(a)
    y = _operand(b)
    if x is None or y is None:
        return 0
    return _round(x[0] ^ y[0], x[1] * y[1], 1, x[2] + y[2])


def fp_rcp(a):
    x = _operand(a)
    if x is None:
        return MAX_FINITE
    return _round(x[0], 1, x[1], -x[2])


def fp_neg(a):
    if _operand(a) is None:
        return 0
    return (a ^ SIGN) & MASK32


def fp_i2f(n):
    return _round(int(n < 0), abs(n), 1, 0)


def fp_scl(a, k):
    x = _operand(a)
    if x is None:
        return 0
    return _round(x[0], x[1], 1, x[2] + k)


def _order_key(a):
    if _operand(a) is None:
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if a & SIGN else magnitude


def fp_lt(a, b):
    return _order_key(a) < _order_key(b)


def fp_f2x(a):
    """round(a * 256) ties to even, saturated to signed 24 bits."""
    x = _operand(a)
    if x is None:
        return 0
    negative, significand, exponent = x
    exponent += 8
    if exponent >= 0:
        magnitude = significand << exponent
    else:
        magnitude, remainder = divmod(significand, 1 << -exponent)
        half = 1 << (-exponent - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1
    result = -magnitude if negative else magnitude
    return max(F2X_MIN, min(F2X_MAX, result))


# ============================================================================
# Configuration
# ============================================================================
CONFIG_FIELDS = (
    "gb_x", "gb_y", "vp_scale_x", "vp_scale_y",
    "vp_offset_x", "vp_offset_y", "cull", "w_floor",
)

DEFAULT_CONFIG = {
    "gb_x":        0x46800000,
    "gb_y":        0x46800000,
    "vp_scale_x":  ONE,
    "vp_scale_y":  ONE,
    "vp_offset_x": 0,
    "vp_offset_y": 0,
    "cull":        0,
    "w_floor":     0x35800000,
}


def make_config(**fields):
    config = dict(DEFAULT_CONFIG)
    for name, setting in fields.items():
        if name not in DEFAULT_CONFIG:
            raise KeyError(name)
        config[name] = setting
    return config


# ============================================================================
# Classifier
# ============================================================================
NEAR, FAR, LEFT, RIGHT, BOTTOM, TOP = range(6)

DISCARD = "discard"
REJECT = "reject"
ACCEPT = "accept"
CLIP = "clip"


def outside_view(vertex):
    x, y, z, w = vertex
    return (
        fp_lt(z, 0),
        fp_lt(w, z),
        fp_lt(x, fp_neg(w)),
        fp_lt(w, x),
        fp_lt(y, fp_neg(w)),
        fp_lt(w, y),
    )


def within_glo(c, g, w):
    """|c| <= Glo(g, w), exact."""
    coordinate = _operand(c)
    if coordinate is None:
        return True
    weight = _operand(w)
    factor = _operand(g)
    if weight is None or weight[0]:
        return False
    product = (factor[1] >> 16) * (weight[1] >> 16)
    glo_exponent = factor[2] + weight[2] + 32
    low = min(coordinate[2], glo_exponent)
    return coordinate[1] << (coordinate[2] - low) <= product << (glo_exponent - low)


def surely_inside(vertex, config):
    x, y, z, w = vertex
    return (
        not fp_lt(z, 0)
        and not fp_lt(w, z)
        and within_glo(x, config["gb_x"], w)
        and within_glo(y, config["gb_y"], w)
    )


def classify(tri, config=DEFAULT_CONFIG):
    if not all(is_finite(c) for vertex in tri for c in vertex):
        return DISCARD
    flags = [outside_view(vertex) for vertex in tri]
    for plane in range(6):
        if all(f[plane] for f in flags):
            return REJECT
    if all(surely_inside(vertex, config) for vertex in tri):
        return ACCEPT
    return CLIP


# ============================================================================
# Clip engine
# ============================================================================
# A clip vertex is (x, y, z, w, b1, b2); the engine keeps its six distances
# beside it.
X, Y, Z, W, B1, B2 = range(6)
INPUT_WEIGHTS = ((0, 0), (ONE, 0), (0, ONE))
MAX_POLYGON = 9


def distances(vertex, config):
    x, y, z, w = vertex[:4]
    gxw = fp_mul(config["gb_x"], w)
    gyw = fp_mul(config["gb_y"], w)
    return (
        z,
        fp_sub(w, z),
        fp_add(x, gxw),
        fp_sub(gxw, x),
        fp_add(y, gyw),
        fp_sub(gyw, y),
    )


def is_outside(distance):
    return fp_lt(distance, 0)


def place_on_plane(vertex, plane, config):
    w = vertex[W]
    if plane == NEAR:
        vertex[Z] = 0
    elif plane == FAR:
        vertex[Z] = w
    elif plane == LEFT:
        vertex[X] = fp_neg(fp_mul(config["gb_x"], w))
    elif plane == RIGHT:
        vertex[X] = fp_mul(config["gb_x"], w)
    elif plane == BOTTOM:
        vertex[Y] = fp_neg(fp_mul(config["gb_y"], w))
    else:
        vertex[Y] = fp_mul(config["gb_y"], w)


def intersect(inside, outside, plane, config):
    """Intersection from the inside vertex toward the outside one."""
    vertex_in, dist_in = inside
    vertex_out, dist_out = outside
    d_in = dist_in[plane]
    d_out = dist_out[plane]
    t = fp_mul(d_in, fp_rcp(fp_sub(d_in, d_out)))
    vertex = [fp_add(c_in, fp_mul(t, fp_sub(c_out, c_in)))
              for c_in, c_out in zip(vertex_in, vertex_out)]
    place_on_plane(vertex, plane, config)
    vertex = tuple(vertex)
    return vertex, distances(vertex, config)


def clip_pass(polygon, plane, config):
    """One pass; None when it would emit a tenth vertex."""
    emitted = []
    count = len(polygon)
    for i in range(count):
        a = polygon[i]
        b = polygon[(i + 1) % count]
        a_in = not is_outside(a[1][plane])
        b_in = not is_outside(b[1][plane])
        if a_in:
            emitted.append(a)
        if a_in != b_in:
            emitted.append(intersect(a, b, plane, config) if a_in
                           else intersect(b, a, plane, config))
        if len(emitted) > MAX_POLYGON:
            return None
    return emitted


def clip(tri, config=DEFAULT_CONFIG, trace=None):
    """Final polygon as clip vertices; [] when empty, None when discarded."""
    polygon = []
    for vertex, weights in zip(tri, INPUT_WEIGHTS):
        full = tuple(vertex[:4]) + weights
        polygon.append((full, distances(full, config)))

    for plane in range(6):
        if not any(is_outside(d[plane]) for _, d in polygon):
            continue
        final = not any(is_outside(d[later])
                        for _, d in polygon for later in range(plane + 1, 6))
        polygon = clip_pass(polygon, plane, config)
        if trace is not None:
            trace.append((plane, final, None if polygon is None else len(polygon)))
        if polygon is None:
            return None
        if len(polygon) < 3:
            return []
        if final:
            break

    return [vertex for vertex, _ in polygon]


def fan(polygon):
    return [(polygon[0], polygon[i - 1], polygon[i])
            for i in range(2, len(polygon))]


# ============================================================================
# Setup
# ============================================================================
def unclipped_vertices(tri):
    return tuple(tuple(vertex[:4]) + weights
                 for vertex, weights in zip(tri, INPUT_WEIGHTS))


def plane_equation(u, dx1, dy1, dx2, dy2, ia):
    du1 = fp_sub(u[1], u[0])
    du2 = fp_sub(u[2], u[0])
    dudx = fp_mul(fp_sub(fp_mul(du1, dy2), fp_mul(du2, dy1)), ia)
    dudy = fp_mul(fp_sub(fp_mul(du2, dx1), fp_mul(du1, dx2)), ia)
    return (u[0], dudx, dudy)


def setup_fields(tri, config=DEFAULT_CONFIG, tag=0):
    """Packet fields as a dict, or None when the triangle is culled."""
    if any(fp_lt(vertex[W], config["w_floor"]) for vertex in tri):
        return None

    # per vertex
    zr, r, b1r, b2r, sx, sy = [], [], [], [], [], []
    for x, y, z, w, b1, b2 in tri:
        rw = fp_rcp(w)
        r.append(rw)
        zr.append(fp_mul(z, rw))
        b1r.append(fp_mul(b1, rw))
        b2r.append(fp_mul(b2, rw))
        sx.append(fp_f2x(fp_add(fp_mul(fp_mul(x, rw), config["vp_scale_x"]),
                                config["vp_offset_x"])))
        sy.append(fp_f2x(fp_add(fp_mul(fp_mul(y, rw), config["vp_scale_y"]),
                                config["vp_offset_y"])))

    # edges and area
    a, b, c = [], [], []
    for i, j in ((1, 2), (2, 0), (0, 1)):
        a.append(sy[i] - sy[j])
        b.append(sx[j] - sx[i])
        c.append(sx[i] * sy[j] - sx[j] * sy[i])
    area = sum(c)
    if area == 0:
        return None
    if area < 0 and config["cull"] & 1:
        return None
    if area > 0 and config["cull"] & 2:
        return None
    back = area < 0
    if back:
        a = [-e for e in a]
        b = [-e for e in b]
        c = [-e for e in c]

    # planes
    dx1 = fp_scl(fp_i2f(sx[1] - sx[0]), -8)
    dy1 = fp_scl(fp_i2f(sy[1] - sy[0]), -8)
    dx2 = fp_scl(fp_i2f(sx[2] - sx[0]), -8)
    dy2 = fp_scl(fp_i2f(sy[2] - sy[0]), -8)
    ia = fp_rcp(fp_scl(fp_i2f(area), -16))
    planes = [plane_equation(u, dx1, dy1, dx2, dy2, ia) for u in (zr, r, b1r, b2r)]

    return {
        "tag": tag, "back": int(back), "x0": sx[0], "y0": sy[0],
        "a": a, "b": b, "c": c, "area": area, "screen_x": sx, "screen_y": sy,
        "planes": planes,
    }


def setup(tri, config=DEFAULT_CONFIG, tag=0):
    """768-bit packet as an integer, or None when culled."""
    fields = setup_fields(tri, config, tag)
    return None if fields is None else pack_packet(fields)


# ============================================================================
# Packet
# ============================================================================
def _field_layout():
    layout = [("tag", 0, 34), ("back", 34, 1), ("x0", 39, 24), ("y0", 63, 24)]
    base = 87
    for k in range(3):
        layout += [("a%d" % k, base, 25), ("b%d" % k, base + 25, 25),
                   ("c%d" % k, base + 50, 49)]
        base += 99
    for attribute in ("zr", "r", "b1r", "b2r"):
        for part in ("u0", "dudx", "dudy"):
            layout.append(("%s_%s" % (attribute, part), base, 32))
            base += 32
    assert base == 768
    return tuple(layout)


PACKET_LAYOUT = _field_layout()
SIGNED_FIELDS = ("x0", "y0", "a0", "b0", "c0", "a1", "b1", "c1", "a2", "b2", "c2")


def _flat_fields(fields):
    flat = {"tag": fields["tag"], "back": fields["back"],
            "x0": fields["x0"], "y0": fields["y0"]}
    for k in range(3):
        flat["a%d" % k] = fields["a"][k]
        flat["b%d" % k] = fields["b"][k]
        flat["c%d" % k] = fields["c"][k]
    for attribute, plane in zip(("zr", "r", "b1r", "b2r"), fields["planes"]):
        for part, setting in zip(("u0", "dudx", "dudy"), plane):
            flat["%s_%s" % (attribute, part)] = setting
    return flat


def pack_packet(fields):
    flat = _flat_fields(fields)
    packet = 0
    for name, low, width in PACKET_LAYOUT:
        setting = flat[name]
        if name in SIGNED_FIELDS:
            assert -(1 << (width - 1)) <= setting < 1 << (width - 1), (name, setting)
        packet |= (setting & ((1 << width) - 1)) << low
    return packet


def unpack_packet(packet):
    """Fields by name; edge and position fields are signed."""
    flat = {}
    for name, low, width in PACKET_LAYOUT:
        word = (packet >> low) & ((1 << width) - 1)
        if name in SIGNED_FIELDS:
            word = to_signed(word, width)
        flat[name] = word
    return flat


# ============================================================================
# Stream
# ============================================================================
CACHE_SLOTS = 1024


class TriangleResult:
    def __init__(self, slots, tag, classification, packets, final_vertices):
        self.slots = slots
        self.tag = tag
        self.classification = classification
        self.packets = packets
        self.final_vertices = final_vertices

    @property
    def clipped(self):
        return self.classification == CLIP

    @property
    def flags(self):
        count = len(self.packets)
        return [int(self.clipped) | (2 if k == count - 1 else 0)
                for k in range(count)]


def process_triangle(tri, config, tag):
    """(classification, packets, final polygon size) of one fetched triangle."""
    classification = classify(tri, config)
    if classification == ACCEPT:
        packet = setup(unclipped_vertices(tri), config, tag)
        return classification, [] if packet is None else [packet], 3
    if classification != CLIP:
        return classification, [], 0
    polygon = clip(tri, config)
    if not polygon:
        return classification, [], 0 if polygon is None else len(polygon)
    packets = []
    for fanned in fan(polygon):
        packet = setup(fanned, config, tag)
        if packet is not None:
            packets.append(packet)
    return classification, packets, len(polygon)


def run(stream, config=DEFAULT_CONFIG):
    """Results of every triangle of a stream, in order.

    The stream holds ("vertex", slot, (x, y, z, w)) writes and
    ("triangle", (i0, i1, i2), tag) records. A triangle reads the value of
    each slot written last before it.
    """
    cache = {}
    results = []
    for record in stream:
        if record[0] == "vertex":
            _, slot, vertex = record
            assert 0 <= slot < CACHE_SLOTS
            cache[slot] = tuple(vertex)
            continue
        _, slots, tag = record
        missing = [s for s in slots if s not in cache]
        if missing:
            raise KeyError("triangle %d reads unwritten slots %s"
                           % (len(results), missing))
        tri = tuple(cache[s] for s in slots)
        classification, packets, size = process_triangle(tri, config, tag)
        results.append(TriangleResult(tuple(slots), tag, classification,
                                      packets, size))
    return results
