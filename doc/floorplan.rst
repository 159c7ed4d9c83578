======================================
Ganzhou-CSU floorplan and power grid
======================================

1 Outline
=========

The ``csu`` level is a 3:2 rectangle whose core holds the synthesized
standard cells and the 22 SRAMs at 63% utilization. The outline was
derived again from each whole synthesis until RTL freeze, and is now fixed.
The derivation from the frozen RTL (commit 431372d, ``PIPES`` = 1) is given
below.

========================================= ==================
Quantity                                  Value
========================================= ==================
Standard cells after synthesis            132,482
Standard-cell area after synthesis        19,314 um2
SRAM area (LEF outlines, 22 macros)       17,362 um2
Core area needed at 63%                   58,216 um2
Row height, site width                    0.27 um, 0.054 um
Core margin                               2.16 um (8 rows)
Die                                       301.32 x 200.88 um
Core                                      297.00 x 196.56 um
Starting utilization                      62.8%
========================================= ==================

The SRAM area is made up as follows.

=================== ===== ================ ===========
Macro               Count Size (um)        Area (um2)
=================== ===== ================ ===========
fakeram_256x64      8     16.72 x 42.00    5,617.9
fakeregfile_128x64  6     8.36 x 33.60     1,685.4
fakeram7_128x64     2     16.72 x 21.60    722.3
fakeram7_64x256     6     33.25 x 46.80    9,336.6
=================== ===== ================ ===========

A 3:2 die whose height is a whole number of rows and whose width is a
whole number of sites steps in units of 0.54 um by 0.81 um. The die is the
smallest such step whose core reaches the needed area.

The clip engine's change after freeze (Ganzhou-CSU specification, section
11) brought the synthesized standard cells to 147,296 and 22,180 um2, 67.7%
of the core at the start of placement, in the same outline. The floorplan
check holds the die to the frozen outline and the starting utilization to
at most 70%, which leaves timing repair and the clock tree room.

2 Keep-out
==========

The keep-out for the thermal sensor and process monitor is 20 x 20 um with
its lower-left corner at 60% of the die width and 55% of its height, at
(180.792, 110.484) um. It is built of the parts below.

======================== ===================================================
Part                     Effect
======================== ===================================================
Placement blockage       no standard cell is placed inside
Routing obstructions     no signal or clock wire on M1 to M7
Rows split at its edge   taps, end caps, M1 and M2 rails and fill stop there
Supply grid              M5, M6 and M7 straps stop at its edge, M8 and M9
                         pass over
======================== ===================================================

A row that only touches the keep-out is split too, because the rail that
it shares with the next row is cut at the keep-out's edge.

3 SRAM placement
================

Data flows from west to east. Every SRAM has all its pins on the left edge
on M4, so R0 faces them west and MY east, and each macro faces the logic
that uses it. The groups are found by their generate names, and their
positions follow the die, so they move with the outline. The table gives
the placement for the die of section 1.

============== ================== ====================================== ===========
Group          Macros             Arrangement                            Pins face
============== ================== ====================================== ===========
Position cache 8 fakeram_256x64   west, two columns of four, a bank per  east
                                  row, 12 um strip at the edge for the
                                  input registers, 14 um channel
Clip store     6 fakeregfile      centre south (36% of the core width),  west
                                  two columns of three with an 18 um
                                  channel for the clip loop
Reorder buffer 2 fakeram7_128x64  centre north (40% of the core width),  west
                                  side by side with a 14 um channel
Output queue   6 fakeram7_64x256  east, bank 0 in the west column and    each other
                                  bank 1 in the east one, 16 um channel
                                  for the output register, 8 um strip
                                  at the edge for the rasterizer pins
============== ================== ====================================== ===========

The clip store and the descriptor macros are not mirrored. A mirrored
register file left 359 to 2,105 router violations along its pin edge
(M4 spacing and end-of-line rules against the macro's own supply bars),
where the same macro unmirrored routed with none, so both columns face
west and the loop logic lies west of each column.

The setup pipe, the classifier and the dispatch logic fill the centre and
centre east, around the keep-out. The SRAMs are placed with their pin rows
on M4 tracks (their origins on the 0.048 um pitch) and get a halo of 2 um,
inside which rows are cut.

4 Pins
======

Pins sit on M4 on the west and east edges and on M5 on the south edge, at
least four tracks apart. Each interface is kept together in bit order.

=================================================== ======== ===========
Ports                                               Edge     Span
=================================================== ======== ===========
vtx_*, tri_*                                        west     whole edge
ras_*                                               east     whole edge
apb_*                                               south    20% to 44%
clk, rst_n, pclk, presetn                           south    46% to 50%
scan_en, scan_mode, scan_in[15:0], scan_out[15:0]   south    52% to 80%
=================================================== ======== ===========

5 Power grid
============

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch from (25, 25)
um, with VDD at the first site. M8 and M9 carry no signals, so both are
filled with 2 um straps, the layers' widest, which alternate VDD and VSS in
pairs every 6.25 um (an eighth of the bump pitch). Every bump row and
column centre lies in the 1.12 um gap of a pair, with VDD below and left
of it, so that the straps of the two nets lie alike about their bumps. The
mesh holds only the pairs that fit wholly inside the core, 47 on M9 and 31
on M8, and each net has as many straps as the other. M9 holds the block's
supply pins. The layers are listed below.

====== ========== ============ =========== =========================
Layer  Direction  Width (um)   Pitch (um)  Use
====== ========== ============ =========== =========================
M1, M2 horizontal 0.018        0.54        rails along the rows
M5     vertical   0.216        2.70        straps, also over the SRAMs
M6     horizontal 0.576        5.40        straps
M7     vertical   0.544        2.70        straps joining M6 to M8
M8     horizontal 2.0          6.25 (pair) bump mesh
M9     vertical   2.0          6.25 (pair) bump mesh, supply pins
====== ========== ============ =========== =========================

The deck allows M7 no wider than 0.64 um, and only in odd multiples of
32 nm, so M7 has 0.544 um straps at half the M6 pitch. The bump size is not
specified. The drop analysis takes each bump as a 16 um square pad with vias
to every M9 strap of its own net that lies wholly under it, which gives two
straps a bump for either net, fed at five points each along 14 um
(``flow/bump_sources.py`` writes these points into the sign-off
configuration from the routed DEF). The grid was widened twice, after the
early drop estimate and after the first sign-off drop analysis (see runs/).

The drop depends on that footprint. With a single via, a bump lands on the
crossing of its own M8 and M9 straps nearest its centre, 1.56 um off it on
both axes, where the M8 to M9 via array lies. A point on M9 away from such a
crossing would send the whole bump current along M9 to the next one. The
sign-off analysis at full load gives the figures below, with the stated
pad (release run signoff-release1 on route-final7) and with one feed point
a bump (``make ir-one-point`` on route-final6, which differs from
route-final7 by four resized clock buffers).

=============================== ========== ========== ===========
Feed points                     VDD        VSS        Limit
=============================== ========== ========== ===========
16 um pad, every strap under it 1.32%      1.47%      2.4%
one point a bump, on a crossing 2.16%      2.37%      2.4%
=============================== ========== ========== ===========

Both nets drop most in the clip store, whose macros lie next to bumps of
the other net. One feed point a bump passes too, but with 0.03 points to
spare on VSS, so the pad under which sign-off passes with margin stays
the stated condition on the bump connection. On the frozen RTL's grid run
one point a bump gave 2.43% on VSS (runs/route_final5.rst); the layout
has moved since.

The SRAM supply pins are M4 bars across each macro and are reached from the
core's M5 straps. The vias from M6 to M7 use a cut pitch of 0.078 um and
those from M8 to M9 one of 0.114 um, since the default via arrays break the
deck's cut spacing. The platform gives M8 and M9 no resistance, so the
final reports set it to 8.4 and 8.9 mohm per square. Taps are placed every
20 um in every row, which keeps each cell within 30 um of one.

6 Scan
======

After the floorplan every DFFHQNxN becomes the scan flip-flop SDFHxN of the
same drive. Both store D and drive QN, so the functional path keeps its
polarity. Along a chain each flop takes the previous one's QN, so the
shifted data is inverted at every stage, and test patterns allow for it.

After global placement 16 chains are stitched by location. Chains 0 to 14
hold the core_clk flops and chain 15 the apb_clk flops. The core flops are
cut into 15 strips of equal count by x, and each chain runs north on its
strip's west half and back south on its east half, so that both ends are
near the scan pins on the south edge. No chain starts or ends on the first
stage of a synchronizer. ``scan_en`` drives every scan enable through its
own buffer tree, which repair builds after stitching. The layout times the
chains with ``scan_en`` and ``scan_mode`` free, so that the shift paths get
hold repair, while sign-off holds them by case analysis in each mode.

7 Placement and corners
=======================

Placement is timing driven at the 833.33 ps core clock from the first run,
at a target density of 0.68. The flow times and repairs the slow corner (SS
libraries, 0.63 V, 100 C) and the fast corner (FF libraries) together, with
the SRAMs' typical views in both. After the clock tree the constraints are
read again, so that port budgets count from the mean clock arrival at the
registers, and setup and hold are repaired. Releases 1.2 to 1.4 repair
hold with a margin of 5 ps after the clock tree and 3 ps on the routed
layout, and mend only the ends below it, which leaves +2.1 ps of hold at
FF in sign-off on release 1.4 (signoff-mend2). Releases 1.0 and 1.1 used
15 ps after the tree and 8 ps on the routed layout.

8 Clock tree
============

Both clocks get trees of BUFx4, BUFx8 and BUFx12f cells in LVT, built at
the slow corner with clock wires estimated at the M4 and M5 values (about
20 ohm/um), the layers on which the tree is routed. The skew bound of the
tree is 30 ps, because every register on a port path must lie within 30 ps
of the mean arrival, and port budgets count from that mean.

In releases 1.3 and 1.4 the tree builder takes sink clusters of up to
60 um and may use BUFx16f and BUFx24 as well, which took about 9% of the buffers
and 20 ps of insertion off release 1.2's tree. Trunk nets (those that
reach no clock pin of a register or macro) are routed on M4 to M7 and
leaf nets on M2 to M7, and the tree builder gives the upper half of the
levels a rule of double spacing. Since the tree builder prices trunk nets
by the layers on which they will be routed, the M4 and M5 estimate above
holds for the leaf nets only.

The unit clock gates hang from the top of the ``core_clk`` tree, one to
four buffers below the port, and the registers behind them are balanced
against the rest. The gates that synthesis infers from release 1.3 on stand
below them, each close to its registers, and are balanced the same way. The enable paths of these gates lose the difference
between the gate's arrival and the register mean (100 ps and more at the
slow corner), and they hold the worst setup slack of the block.

The 22 SRAMs are kept off the tree builder, which would clock them from a
macro tree of their own. Their clock pins are disconnected before the tree
is built and joined afterwards to the ungated part of the ``core_clk``
tree, 40 ps ahead of the register mean at the slow corner
(``CTS_SRAM_LEAD``). This eases their input hold and gives the read paths
more time. The lead is measured as the clock report measures it, by the
latest rising arrival without derates. The parts of an SRAM clock path
are listed below.

=========== ================ ===============================================
Part        Cell             Place
=========== ================ ===============================================
Tap         BUFx2 to BUFx6f  beside a sink of the ungated tree (a buffer, a
                             unit clock gate or a register), on that sink's
                             net
Stage       BUFx2 to BUFx6f  at the SRAM's clock pins, none to three, ahead
                             of the leaf
Driver      BUFx12f          at the centre of the clip store, which it
                             drives alone
Leaf        BUFx8            at the SRAM's clock pins, one for each SRAM
=========== ================ ===============================================

Most registers lie behind the unit gates, so the ungated tree is small.
Its sinks near an SRAM arrive 30 to 50 ps apart, and few early ones lie
near the north and east edges, so the choice of sink alone sets the lead
only to within about 40 ps. Each SRAM is therefore measured with its tap on
each of the six nearest tree nets that have room, and takes the net that
leaves the least to make up, where a micron of tap wire counts as 0.1 ps
and a stage as 5 ps. The SRAMs that are latest on their nearest net choose
first. Once all taps stand legally, stages are added or taken out and tap
and stages are sized until the pins lie within a few ps of the target on
the estimate. A tree net carries four taps at most, because each one
delays the sinks of its net by about 0.7 ps. The six clip-store macros
share one tap and one driver, so the clip loop sees their clocks within a
few ps of each other. Repair leaves every part untouched.

Routing moves the leads by up to 10 ps from the estimate, most on the long
tap wires to the north and east edges, and the setup and hold repair on
the routed layout moves cells, registers too. That repair therefore ends
with a clock pass on the routed wires: a BUFx4 or BUFx8 leaf whose
registers arrive more than 25 ps after the register mean becomes a
BUFx12f, and the tap of an SRAM clock pin more than 55 ps ahead of it is
made one size smaller; the touched nets are routed again. On route-final6
it brought the farthest register from 32.6 to 24.9 ps off the mean and
the largest SRAM lead from 60.2 to 52.4 ps, with the slack unchanged. The
leads of the routed layout are given by the clock report.

The tree of ``apb_clk`` serves its 295 registers from 14 buffers on two
levels. The figures of the tree after repair, from placement estimates,
are given below.

====================================== ============ ============
Quantity                               Slow corner  Fast corner
====================================== ============ ============
core_clk register mean arrival         290 ps       175 ps
core_clk register spread               24.3 ps      22.3 ps
core_clk port registers, worst offset  15.8 ps      12.8 ps
SRAM pins ahead of the register mean   28 to 74 ps  20 to 45 ps
Clip-store pins, spread                3.7 ps       3.5 ps
apb_clk register mean arrival          76 ps        44 ps
apb_clk register spread                1.3 ps       1.7 ps
====================================== ============ ============

The worst clock-pin slew at the typical corner is 47.5 ps at the SRAMs
and 52.2 ps at a unit clock gate, within the 60 ps limit of the kit.
