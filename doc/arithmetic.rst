==========================================
Ganzhou-CSU arithmetic and geometry
==========================================

This section fixes every arithmetic result of the block, so that the
reference model and the RTL agree bit for bit. It is part of the
specification.

1 Floating-point rules
======================

All geometry is computed in IEEE 754 binary32 (FP32) with the following
rules, which hold for every operation named in this section.

1. Rounding is to nearest, ties to even.
2. A subnormal operand is read as zero. An operand of -0.0 is read as zero.
3. Every result that is zero, exactly or after flushing, is +0.0.
4. A result whose magnitude, after rounding with an unbounded exponent, is
   below 2^-126 is flushed to +0.0.
5. A result whose magnitude, after rounding with an unbounded exponent,
   exceeds the largest finite value (2^128 - 2^104) becomes the largest
   finite value with the result's sign. No infinity or NaN is produced.
6. Infinities and NaNs never reach an operation. A vertex with any
   component whose exponent field is 255 is non-finite, and every triangle
   that uses it is discarded by the classifier.

The operations used are the following.

========== ================================================================
Name       Result
========== ================================================================
add(a,b)   a + b, rounded once
sub(a,b)   a - b, rounded once
mul(a,b)   a * b, rounded once
rcp(a)     1 / a, rounded once (correctly rounded reciprocal); a is never zero
neg(a)     sign inverted; neg(+0.0) = +0.0
i2f(n)     signed integer n rounded to FP32
scl(a,k)   a * 2^k, exact unless it flushes (k is a constant)
lt(a,b)    a < b, exact comparison with -0.0 equal to +0.0
f2x(a)     round(a * 256) to an integer (ties to even), saturated to the
           signed 24-bit range [-2^23, 2^23 - 1]
========== ================================================================

A chain written as ``mul(a, add(b, c))`` is evaluated inside out, each
operation rounded as above. No operation is fused.

2 Classifier
============

Every triangle fetched from the position cache is classified once. Let a
vertex be (x, y, z, w) and let gx and gy be the guard-band factors of the
active configuration (positive, normal FP32 values).

2.1 Discard
-----------

A triangle with a non-finite vertex component is discarded. It produces no
descriptor and no packet.

2.2 Trivial reject
------------------

A vertex is outside a plane by the following exact tests. A triangle whose
three vertices are outside the same plane is rejected and produces no
descriptor and no packet.

========== ==================
Plane      Vertex outside if
========== ==================
near       lt(z, 0)
far        lt(w, z)
left       lt(x, neg(w))
right      lt(w, x)
bottom     lt(y, neg(w))
top        lt(w, y)
========== ==================

2.3 Trivial accept
------------------

A vertex is surely inside when all of the following hold:
``not lt(z, 0)``, ``not lt(w, z)``, ``abs(x) <= Glo(gx, w)`` and
``abs(y) <= Glo(gy, w)``. A triangle whose three vertices are surely inside is
accepted unclipped. Any other triangle that is not rejected goes to the
clip engine.

Glo is a lower bound of g * w taken with 8-bit significands, so that the
test needs two small multipliers per coordinate instead of an FP32 product.
For a positive normal value v = m * 2^(e-23), with m the 24-bit significand
including the hidden bit, dn8(v) = floor(m / 2^16), an integer from 128 to
255. Then Glo(g, w) = dn8(g) * dn8(w) * 2^(eg + ew - 14). When w is zero,
Glo is zero. The comparison ``abs(x) <= Glo`` is exact. Because
Glo <= g * w, a surely inside vertex satisfies abs(x) <= gx * w exactly, and
its screen position lies inside the guard band.

4 Clip engine
=============

4.1 Plane distances
-------------------

Each vertex in the clip engine carries (x, y, z, w, b1, b2) and six plane
distances, computed in the order of the table. The planes are processed in
the order of the table. A distance is outside when ``lt(d, 0)``.

====== ======== =============================
Order  Plane    Distance d
====== ======== =============================
0      near     z
1      far      sub(w, z)
2      left     add(x, mul(gx, w))
3      right    sub(mul(gx, w), x)
4      bottom   add(y, mul(gy, w))
5      top      sub(mul(gy, w), y)
====== ======== =============================

The vertices of an input triangle get the weights (b1, b2) = (0, 0),
(1, 0) and (0, 1) for its vertices 0, 1 and 2.

4.2 Passes
----------

The polygon starts as the triangle's three vertices. Before each plane p is
processed, the engine looks at the current polygon. The pass for plane p
runs when any vertex of the polygon is outside p. That pass is the final
pass when no vertex of the polygon is outside any later plane. After the
final pass no further plane is processed, even if a vertex made by that
pass lies outside a later plane by rounding. When no plane needs a pass
at all, the polygon is the input triangle.

A pass walks the edges (P0, P1), (P1, P2), ..., (Pn-1, P0) in this order.
For each edge (a, b) it emits a when a is inside, and then emits the
intersection I(a, b) when exactly one of a and b is inside. The emitted
vertices, in order, form the next polygon.

When a pass would emit a tenth vertex, the polygon is discarded. When a
pass ends with fewer than three vertices, the polygon is empty. A discarded
or empty polygon produces no packet.

4.3 Intersection
----------------

The intersection of an edge is always computed from its inside vertex I
toward its outside vertex O, whichever order the edge is walked in, so that
two triangles sharing a clipped edge get one identical vertex. With dI and
dO the distances of I and O to the current plane::

    t  = mul(dI, rcp(sub(dI, dO)))
    c  = add(cI, mul(t, sub(cO, cI)))     for c in x, y, z, w, b1, b2

The coordinate of the current plane is then set on the plane exactly:

====== =================================
Plane  Assignment
====== =================================
near   z = +0.0
far    z = w
left   x = neg(mul(gx, w))
right  x = mul(gx, w)
bottom y = neg(mul(gy, w))
top    y = mul(gy, w)
====== =================================

All six distances of the new vertex are then computed from its final
coordinates as in 4.1.

4.4 Fan
-------

A polygon P0 ... Pn-1 with n >= 3 is fanned into the triangles
(P0, Pi-1, Pi) for i = 2 ... n-1, in that order. Each fanned triangle keeps
the tag of its input triangle and is set up like any other.

5 Setup
=======

A triangle reaching a setup pipe has vertices V0, V1 and V2, each with
(x, y, z, w, b1, b2). An unclipped triangle's vertices carry the weights
of 4.1.

5.1 Per vertex
--------------

The triangle is culled, with no packet, when any vertex has
``lt(w, wfloor)``, where wfloor is the active w floor. Otherwise, for each
vertex::

    r   = rcp(w)
    zr  = mul(z, r)
    b1r = mul(b1, r)
    b2r = mul(b2, r)
    sx  = add(mul(mul(x, r), sxs), sxo)
    sy  = add(mul(mul(y, r), sys), syo)
    X   = f2x(sx)
    Y   = f2x(sy)

where sxs, sys, sxo and syo are the viewport scales and offsets in pixels.
X and Y are screen positions in signed 16.8 fixed point.

5.2 Edges and area
------------------

Edge k is the edge opposite vertex k. With (i, j) = (1, 2), (2, 0) and
(0, 1) for k = 0, 1 and 2, integer arithmetic gives::

    Ak = Yi - Yj                 25 bits
    Bk = Xj - Xi                 25 bits
    Ck = Xi * Yj - Xj * Yi       49 bits
    S  = C0 + C1 + C2            twice the signed area, in 2^-16 pixel^2

The triangle is culled when S is zero, when S < 0 and cull bit 0 is set
(back face), or when S > 0 and cull bit 1 is set (front face). When S < 0,
all Ak, Bk and Ck are negated and the back-face bit of the packet is set,
so that a pixel centre inside the triangle gives Ek = Ak * x + Bk * y + Ck
>= 0 for every k.

5.3 Plane equations
-------------------

For each attribute u in (zr, r, b1r, b2r), with values u0, u1 and u2 at the
three vertices::

    dx1 = scl(i2f(X1 - X0), -8)      dy1 = scl(i2f(Y1 - Y0), -8)
    dx2 = scl(i2f(X2 - X0), -8)      dy2 = scl(i2f(Y2 - Y0), -8)
    ia  = rcp(scl(i2f(S), -16))
    du1 = sub(u1, u0)
    du2 = sub(u2, u0)
    dudx = mul(sub(mul(du1, dy2), mul(du2, dy1)), ia)
    dudy = mul(sub(mul(du2, dx1), mul(du1, dx2)), ia)

The plane of u is (u0, dudx, dudy), referred to vertex 0: at a pixel
(px, py) the value is u0 + dudx * (px - X0/256) + dudy * (py - Y0/256).
dx1, dy1, dx2, dy2 and ia are computed once per triangle.

6 Packet
========

Each set-up triangle gives one 768-bit packet. Signed fields are two's
complement. Unused bits are zero.

=========== ====== ==================================================
Bits        Width  Field
=========== ====== ==================================================
33:0        34     tag
34          1      back face (S < 0)
38:35       4      zero
62:39       24     X0, signed 16.8
86:63       24     Y0, signed 16.8
111:87      25     A0
136:112     25     B0
185:137     49     C0
210:186     25     A1
235:211     25     B1
284:236     49     C1
309:285     25     A2
334:310     25     B2
383:335     49     C2
415:384     32     zr plane u0
447:416     32     zr plane dudx
479:448     32     zr plane dudy
575:480     96     r plane (u0, dudx, dudy)
671:576     96     b1r plane (u0, dudx, dudy)
767:672     96     b2r plane (u0, dudx, dudy)
=========== ====== ==================================================
