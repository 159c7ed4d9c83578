==============================
Ganzhou-CSU integration
==============================

1 Design
========

Ganzhou-CSU is hardened as one flat level, ``csu``, in ASAP7 for 1.2 GHz
at the SS corner (0.63 V, 100 C), with 22 SRAM macros and one setup pipe
(``PIPES`` = 1). Every instance is the same layout. The die is
301.32 x 200.88 um (60,529 um2) with a core of 297.00 x 196.56 um and a
margin of 2.16 um. Signals are routed on M2 to M7, and M8 and M9 carry
only the supply grid. The figures of this document are given in the
block's own coordinates, with the origin at the lower-left corner of the
die in R0.

Five releases stand. Release 1.0 is layout route-final7, the clean
build of commit 1d7e1c1, whose whole sign-off run with the release bars
(signoff-release1) ended SIGNOFF PASS. Release 1.1 is that layout with
ECO 1 (route-eco1), which adds the core idle status of section 2.1 and
changes nothing else that is seen at the ports. Release 1.2 is a second
implementation of release 1.1's RTL (route-rel14) that draws less power
on less area, with the same abstract (section 1.3). Release 1.3 is a
third (route-gate1), with clock gates that synthesis infers from
register enables and a leaner clock tree, again with the same abstract
(section 1.2). Release 1.4 (route-mend2) mends two faults of that RTL and
is laid out anew with release 1.3's settings and the same abstract
(section 1.1). Every figure of this document is from signoff-release1
unless it names another run; figures that a later release changed are
given for each release.

1.1 Release 1.4
---------------

Release 1.4 has release 1.3's function, outline, ports, pins, pin order,
SRAM placement, keep-out and supply grid, with two mends of the RTL.
Sign-off's frozen check compares the layout with release 1.1's routed
layout. The parent sees the changes below against release 1.3.

=================== ===========================================================
Item                Change in release 1.4
=================== ===========================================================
core reset          every vertex write accepted before the 1st edge that
                    samples rst_n low is in the position cache after the
                    reset, where release 1.3 could lose writes that waited
                    behind a triangle (interface document, section 5.2)
rasterizer stalls   the output pool sends one packet a cycle after a stall, so
                    the 48-cycle bound holds at every pipe count
clock latency       the register mean of ``core_clk`` comes 351.2 ps after
                    ``clk`` at SS and 214.8 ps at FF, against 306.4 and 189.0
                    ps in release 1.3; ``apb_clk``'s comes 119.7 ps after
                    ``pclk`` at SS (section 2)
timing models       new models of every corner (``make handoff``); port
                    budgets, clocks and modes are unchanged
power               223.2 mW in all at full load, against 223.1 mW
hold                the block's own worst hold at FF is +2.1 ps, against
                    +1.5 ps
scan chains         16 chains with their ports and flop counts, in the order
                    of the new tree, so test patterns must be made from the
                    release 1.4 netlist
netlist, SPEF, GDS  new, from route-mend2
abstract (LEF)      unchanged: same outline, pins and obstructions of layers
=================== ===========================================================

1.2 Release 1.3
---------------

Release 1.3 has release 1.1's function, outline, ports, pins, pin order,
SRAM placement, keep-out and supply grid. Its LEF abstract is
byte-identical to release 1.1's, and sign-off's frozen check compares
the layout with release 1.1's routed layout. The parent sees the changes
below against release 1.2.

=================== ===========================================================
Item                Change in release 1.3
=================== ===========================================================
clock latency       the register mean of ``core_clk`` comes 306.4 ps after
                    ``clk`` at SS and 189.0 ps at FF, against 333.0 and 198.7
                    ps in release 1.2; ``apb_clk``'s comes 157.9 and 97.1 ps
                    after ``pclk`` (section 2). A parent that balances its
                    registers to the block's mean must take the new figures
timing models       new models of every corner (``make handoff``); port
                    budgets, clocks and modes are unchanged
power               standard cells 63.3 mW at full load against 69.3 mW,
                    223.1 mW in all against 229.0 mW; partial load 27.7 mW and
                    idle 2.6 mW
clock gates         108 more gates, inside the units, whose test enable is
                    ``scan_en``; shift still clocks every flop, and capture
                    patterns see the gates as in operation, so test patterns
                    must be made from the release 1.3 netlist
scan chains         16 chains with their ports and flop counts, in clock-leaf
                    order of the new tree
netlist, SPEF, GDS  new, from route-gate1
abstract (LEF)      unchanged: same outline, pins and obstructions of layers
=================== ===========================================================

Output ports need no routed-layout step of their own. On route-gate1
each of the 821 outputs is driven by one cell at its pin that drives
nothing else: 650 HB1xp67 and 140 BUFx2 or BUFx3 port buffers, 15
inverters that the remap left in their place, and the 16 scan-output
buffers. The port setting of the layout tool keeps them through every
repair, and sign-off's port check covers both directions. Input ports
have a routed-layout step because the timed placement folded the buffer
behind ``ras_ready`` into logic once (release 1.2).

1.3 Release 1.2
---------------

Release 1.2 has release 1.1's function, outline, ports, pins, pin order,
SRAM placement, keep-out and supply grid, so the parent's floorplan and
abstract need no change: sign-off's frozen check compares them with
release 1.1's routed layout and finds no difference. The parent sees the
changes below.

=================== ===========================================================
Item                Change in release 1.2
=================== ===========================================================
timing models       new models of every corner (``make handoff``), since every
                    standard cell was placed and routed anew; port budgets and
                    clocks are unchanged
power               standard cells 69.3 mW at full load against 78.8 mW,
                    229.0 mW in all against 238.6 mW
hold                the block's own worst hold at FF is +2.0 ps against
                    +13.7 ps, so a parent that times the block flat has less
                    room at its edge
scan chains         each chain keeps its ports and flop count, but its flops
                    are taken in another order (clock leaf by leaf), so test
                    patterns must be made from the release 1.2 netlist
netlist, SPEF, GDS  new, from route-rel14
abstract (LEF)      unchanged: same outline, pins and obstructions of layers
=================== ===========================================================

Release 1.2 is signed off by run signoff-rel14 (release history, section 2).

2 Clocks
========

The block has two clocks, which are asynchronous to each other. They may
come from unrelated sources. Either clock may run at any frequency up to
its target, provided that ``clk`` runs at least 0.4 times as fast as
``pclk`` (80 MHz at the nominal ``pclk``). A commit or BIST request that
presetn withdraws stays low for at least 5 ``pclk`` cycles, and the core
must see it low for 2 ``clk`` cycles, or it could finish a drain that the
reset dropped after software has written the shadows again. The clocks of
each mode are given below.

=========== ====== =========== ============ ======================================
SDC clock   Port   func        shift        Use
=========== ====== =========== ============ ======================================
core_clk    clk    833.33 ps   10 ns        data path, clock gates and BIST
apb_clk     pclk   5 ns        10 ns        APB slave and shadow registers
=========== ====== =========== ============ ======================================

In shift mode both clock ports carry the 100 MHz shift clock. The two shift
clocks need no phase relation, because no chain crosses between them.
Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes.

Every signal between the domains enters a two-flop synchronizer or is held
still by the commit and BIST handshakes, and is bounded to one core
period without a hold check.

Port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin, so the neighbours' registers must be
clocked at that point. The insertion delays from the pin to the register
mean are given below for releases 1.4 (route-mend2, the clock report at
SS and the tree's level report at FF, runs clocktree-mend2), 1.3
(route-gate1, the clock report at each corner) and 1.0. The ``apb_clk``
figure of release 1.4 at FF was not measured.

=========== ========== ========== ========== ========== ========== ==========
Clock       1.4, SS    1.4, FF    1.3, SS    1.3, FF    1.0, SS    1.0, FF
=========== ========== ========== ========== ========== ========== ==========
core_clk    351.2 ps   214.8 ps   306.4 ps   189.0 ps   380.1 ps   226.6 ps
apb_clk     119.7 ps   -          157.9 ps   97.1 ps    84.7 ps    50.2 ps
=========== ========== ========== ========== ========== ========== ==========

The tree keeps every register within 30 ps of its clock's mean arrival.

2.1 Stopping the core clock
---------------------------

From release 1.1, STATUS bit 4 (CORE_IDLE) reads 1 when the core holds no
work, its ports are open and no commit or BIST is running. The core's
flag needs 32 idle cycles in a row and crosses to ``pclk`` through a
two-flop synchronizer, so its lag is 2 ``clk`` + 3 ``pclk`` cycles to 0
after a transfer and 34 ``clk`` + 3 ``pclk`` cycles to 1 after the last
packet (16.7 and 43.3 ns at the nominal clocks). A power manager stops
offering input on ``vtx`` and ``tri``, waits until the last transfer is
2 ``clk`` + 3 ``pclk`` cycles old and every packet has been taken, and
then polls STATUS. It may stop ``clk`` on the first read of CORE_IDLE at 1
whose setup phase began that late. ``pclk`` keeps running, and so does
the APB port. The rules, including resets, commits and BIST, are in the
Ganzhou-CSU interface document, section 4.5. Release 1.0 reads bit 4 as 0.

3 Resets
========

3.1 Power-up
------------

Both reset pins are active low and asynchronous, and each enters a
three-flop synchronizer of its own domain. No flop has an asynchronous
reset, so both clocks must run while a reset is held. At power-up both
pins must be low from the start, and they are released in the order
below.

======== ================================================== ==============
Pin      Minimum at power-up                                Minimum later
======== ================================================== ==============
presetn  4 pclk cycles                                      4 pclk cycles
rst_n    5 pclk cycles and then 3 clk cycles after presetn  4 clk cycles
         falls, 40 clk cycles at the nominal clocks
======== ================================================== ==============

Until the APB reset has acted, the request flags of the commit and BIST
handshakes hold unknown values. A shorter rst_n at power-up can let the
core take a request of unknown value and copy shadow registers that hold
power-up values.

A port closes on the 3rd edge of its clock after the pin falls, and the
internal reset starts on the 4th. After the pin rises the internal reset
ends on the 4th edge and the port opens on the 5th. The internal reset
lasts as many cycles as the pin was low. The path from each pin to the
first stage of its synchronizer is bounded to 400 ps and has no hold
check.

3.2 Reset of one domain
-----------------------

Each reset can be asserted alone, and the block's ports then behave as
below.

============ ================================================================
Reset        Effect at the ports
============ ================================================================
rst_n alone  ``vtx_ready``, ``tri_ready`` and ``ras_valid`` go low from the
             3rd edge, also while a packet is offered, which is then
             withdrawn. Every triangle and packet in flight is lost and the
             active configuration returns to its defaults. The position
             cache keeps its contents and every vertex write accepted
             before the 1st edge that samples rst_n low. A write accepted
             from that edge until the ports close may be lost. BIST_DONE,
             BIST_PASS and BIST_FAIL are unchanged. A commit or BIST
             request still pending from the APB
             side is carried out after the reset, and the ports stay closed
             until it is done. The APB port goes on working.
presetn      ``apb_pready`` is low while the APB domain is in reset. A
alone        commit stands only if the core copied the shadows before it saw
             the request withdrawn. Otherwise it is dropped and the ports
             reopen, so a commit is taken whole or not at all, and software
             commits again after presetn. A BIST request is dropped, and
             BIST_DONE, BIST_PASS and BIST_FAIL read zero afterwards. The
             busy bits of STATUS read one until the handshake is idle. The
             shadow registers keep their contents. Traffic on the core
             ports is not affected.
============ ================================================================

After both resets the block is as after power-up, except for the shadow
registers and a commit that the core had seen before its reset. The
Ganzhou-CSU interface document, section 5, gives the full behaviour.

4 Ports
=======

4.1 Timing budgets
------------------

Each budget is the time reserved outside the block, counted from the
clock edge at the mean arrival of the block's registers. An input must
reach its pin within the budget after that edge, and the block makes an
output valid the budget ahead of the next edge. The minimum of every
budget is 0 ps, so an input must not change before the edge. Every input
is driven by a BUFx4_ASAP7_75t_L and every output sees 4 fF. The budgets
of the func mode are given below.

============================= ========= ============ ============
Ports                         Clock     Input (ps)   Output (ps)
============================= ========= ============ ============
vtx_*, tri_*                  core_clk  350          350
ras_*                         core_clk  400          400
apb_*                         apb_clk   2,500        2,500
scan_in[14:0], scan_out[14:0] core_clk  400          400
scan_in[15], scan_out[15]     apb_clk   400          400
============================= ========= ============ ============

In the func mode ``scan_en`` and ``scan_mode`` must be held at 0. In the
shift mode every port, functional or scan, gets 3,000 ps (30% of the
shift period) in both directions on the clock of its domain. The chains 0
to 14 and the vertex, triangle and rasterizer ports use core_clk, and
chain 15 and the APB port use apb_clk.

Sign-off timing of the release layout is given below.

========== ======================= ======================== ========================
Mode       Setup at SS             Hold at SS               Hold at FF
========== ======================= ======================== ========================
func       +9.1 ps                 +26.7 ps                 +13.7 ps
shift      +287.0 ps               +26.7 ps                 +13.7 ps
========== ======================= ======================== ========================

Release 1.2 (route-rel14, signoff-rel14) reads +12.9 ps of setup at SS,
+9.3 ps of hold at SS and +2.0 ps at FF in the func mode, and +342.3 ps
of setup at SS in the shift mode. Its slews stay under 0.291 ns at SS,
and every port, ``ras_ready`` included, meets a buffer or inverter of
its own, so each input's pin capacitance is that of one small cell.

4.2 Pins
--------

Pins lie on M4 on the west and east edges and on M5 on the south edge, at
least four tracks apart, each interface together in bit order. The north
edge has no pin. The exact positions are those of the LEF abstract.

=================================================== ====== ===== =================
Ports                                               Edge   Layer Span (um)
=================================================== ====== ===== =================
vtx_*, tri_*                                        west   M4    whole edge
ras_*                                               east   M4    whole edge
apb_*                                               south  M5    60.26 to 132.58
clk, rst_n, pclk, presetn                           south  M5    138.61 to 150.66
scan_en, scan_mode, scan_in[15:0], scan_out[15:0]   south  M5    156.69 to 241.06
=================================================== ====== ===== =================

5 Supply
========

5.1 Bumps
---------

The block has one supply, VDD and VSS, and its supply pins are the M9
straps. VDD and VSS bumps alternate in a checkerboard on a 50 um pitch
from (25, 25) um, with VDD at that first site, 12 bumps for each net. The
bump centres are given below.

====== ========================= ===================
Net    x (um)                    y (um)
====== ========================= ===================
VDD    25, 125, 225              25, 125
VDD    75, 175, 275              75, 175
VSS    75, 175, 275              25, 125
VSS    25, 125, 225              75, 175
====== ========================= ===================

M8 and M9 are filled with 2 um straps that alternate VDD and VSS in pairs
every 6.25 um. Every bump centre lies in the 1.12 um gap of a pair, with
VDD below and left of it. Sign-off takes each bump as a 16 um square pad
on M9, centred on the bump, with vias to every M9 strap of its own net
that lies wholly under it. That gives each bump two straps, each fed at
five points along 14 um. The sign-off drop assumes that the bump
connection of every instance provides such vias under the whole pad; with
one via stack a bump, on the crossing of its own straps nearest the
centre, the drop still passes but with less margin (section 5.2).

5.2 Drop
--------

The static drop limit is 2.4% of the supply at full load, which is 3% at
1.25 times full-load power. The drop of the release layout at full load,
at TT (0.7 V), is given below for the pad and for one feed point a bump
on the crossing of its own M8 and M9 straps nearest its centre.

=============================== ========================== ========================== =======
Feed points                     VDD                        VSS                        Limit
=============================== ========================== ========================== =======
16 um pad, every strap under it 1.32%                      1.47%                      2.4%
one point a bump, on a crossing 2.16%                      2.37%                      2.4%
=============================== ========================== ========================== =======

Release 1.2 draws less, and its drop with the 16 um pad is 1.31% on VDD
and 1.45% on VSS (signoff-rel14); with one point a bump it is VDD 2.13%,
VSS 2.32% (own-rel14).

The one-point figures come from ``make ir-one-point`` on route-final6,
the release layout before the routed-layout repair resized four clock
buffers, at 238.6 mW. One point a bump passes on both rails, with 0.03
points to spare on VSS, so the 16 um pad is the condition under which the
drop has its margin, not the condition for passing. Both rails drop most
in the clip store, whose macros lie next to bumps of the other net. M8 and M9 are
given 8.4 and 8.9 mohm per square, because the kit gives them no
resistance.

5.3 Power
---------

Power is reported at TT on the routed layout with extracted parasitics,
over three workloads of the testbench. Each SRAM counts 3 mW in every
cycle. The idle and partial figures are judged on standard-cell power
against that of full load.

========= ================================================ ========================== ============
Load      Workload                                         Power                      Limit
========= ================================================ ========================== ============
full      one triangle in sixteen clipped, as fast as      238.6 mW, of which 78.8 mW -
          taken                                            in standard cells
partial   unclipped triangles arriving with probability    193.2 mW; 43.0% of         45%
          1/9 a cycle, a third of the peak rate            full-load cell power
idle      clocks running, no traffic                       162.2 mW; 3.7% of          15%
                                                           full-load cell power
========= ================================================ ========================== ============

Release 1.2 draws 229.0 mW at full load, 69.3 mW of it in standard
cells, with partial load at 43.1% (189.2 mW) and idle at 3.9% (162.0 mW)
of that (own-rel14).

Under the frozen RTL full load drew 230.7 mW, 70.8 mW of it in standard
cells, with partial load at 41.8% and idle at 3.6%. At one unclipped
triangle every three cycles, the full rate of the one pipe, standard-cell
power was 93.1% of full load. No SRAM is enabled in an idle cycle, and
each unit's clock gate closes when the unit has no work.

6 Keep-out
==========

The keep-out is a 20 x 20 um square for the thermal sensor and process
monitor, from (180.792, 110.484) to (200.792, 130.484) um. Its parts are
listed below.

======================== ===================================================
Part                     Effect
======================== ===================================================
placement blockage       no standard cell or SRAM inside
routing obstructions     no signal or clock wire of the block on M1 to M7
rows split at its edge   no tap, end cap, M1 or M2 rail or fill inside
supply grid              M5, M6 and M7 straps stop at its edge
M8 and M9                the block's supply straps pass over it
======================== ===================================================

A sensor placed in the keep-out may therefore use M1 to M7 inside the
square, but not M8 or M9. The block has no port for the sensor and no
routing channel to it on M1 to M7: the abstract closes those layers over
the whole block except the square.

The parent reaches the square from above. M8 runs east-west and M9
north-south, and each is filled with 2 um straps with gaps of 1.12 um and
1.13 um between them, so their gaps cross in holes of about 1.1 x 1.1 um,
about 36 of them over the square. A wire that runs beside a 2 um strap for
more than 1.8 um needs 1.0 um of space on these layers, so no parent wire
can run along a gap; a via stack can drop through a hole, since a landing
shorter than 1.2 um needs only 0.04 um. The sensor's signals therefore
leave the square by via stacks from M7 through the holes to the layer
above M9 (the bump layer), and run there between the bumps; the VSS bump
at (175, 125) um overlaps the square's west edge by 2.2 um, and the rest
of the square is clear of bumps. The sensor may take its supply from the
block's M8 straps over the square through V7. The abstract gives M8
strap by strap and M9 as the supply pins, so the holes are visible to the
parent's router. This route was read from the abstract and the kit's
rules only: no parent layout or DRC run has tried it.

7 Test
======

7.1 Scan
--------

Full scan uses 16 chains, each inside one clock domain. Every functional
flop is a scan flop, the reset synchronizers included, and no chain
starts or ends on the first stage of a synchronizer. The chains are given
below.

========== ========= ======================================= ===================================
Chains     Clock     Flops                                   Ports
========== ========= ======================================= ===================================
0 to 14    core_clk  2,158 or 2,159 each, 32,378 in all      scan_in[14:0], scan_out[14:0]
                     (release 1.1: chain 7 holds 2,165,
                     32,384 in all)
15         apb_clk   295 (release 1.1: 297)                  scan_in[15], scan_out[15]
========== ========= ======================================= ===================================

Each flop takes the previous flop's inverted output, so the shifted data
is inverted at every stage, and patterns must allow for it. Each
``scan_out`` is driven by a buffer of its own. The scan inputs are
listed below.

========== ======= ======= ==================================================
Port       func    shift   Effect
========== ======= ======= ==================================================
scan_en    0       1       every scan flop takes its scan input, through a
                           buffer tree of its own
scan_mode  0       1       holds the test enable of every clock gate open
========== ======= ======= ==================================================

ECO 1 stitched its six ``clk`` flops into chain 7, ahead of the register
whose leaf of the tree they share, and its two ``pclk`` flops into chain
15, so every chain stays in one clock domain.

Release 1.2 keeps 16 chains on the same ports, with 2,158 or 2,159 flops
in chains 0 to 14 and 297 in chain 15, but orders each chain anew after
the clock tree: the flops of one leaf follow each other, and each chain
keeps its first and last flop. The chains therefore hold other flops in
another order than in release 1.1, and patterns must be made from the
release 1.2 netlist.

Only the func and shift modes are constrained. Capture at speed was not
timed, and no pattern set or fault coverage has been made. The shift of
all 16 chains, with a pattern through every flop, is simulated on the
netlist of the release layout by the project's own scan check, which
``make signoff`` runs.

7.2 Memory BIST
---------------

BIST runs March C- on all 22 macros in parallel. It is started by writing
1 to bit 1 (BIST_START) of CONTROL at 0x008. The core then closes both
input ports, drains every accepted triangle until its packets have left,
and runs the march. The march walks 256 addresses in six elements and
takes 2,560 core cycles, 2.13 us at 1.2 GHz. On an idle block at the
nominal clocks, every STATUS read whose setup phase begins 2,643 core
cycles (2.20 us) or more after the ``pclk`` edge that completes the
CONTROL write returns BIST_BUSY at 0. Triangles in flight add their drain
time. A second start or
a commit during a BIST is refused with PSLVERR, a shadow write is taken,
and the position cache holds no valid vertex afterwards (Ganzhou-CSU
interface document, section 3). The result is read from the registers below.

======= ========= ======= =========== ========================================
Address Register  Bits    Name        Meaning
======= ========= ======= =========== ========================================
0x004   STATUS    1       BIST_BUSY   a BIST or its handshake is not yet idle
0x004   STATUS    2       BIST_DONE   BIST_FAIL holds the result of a
                                      finished test
0x004   STATUS    3       BIST_PASS   BIST_DONE and no fail flag set
0x00C   BIST_FAIL 7:0     -           position cache, bank b low half at 2b,
                                      high at 2b+1
0x00C   BIST_FAIL 13:8    -           clip store macros 0 to 5
0x00C   BIST_FAIL 15:14   -           descriptor banks 0 and 1
0x00C   BIST_FAIL 21:16   -           packet banks 0 and 1, parts 0 to 2 each
======= ========= ======= =========== ========================================

The fail flags are cleared when a BIST starts. On the netlist of the
release layout, the top-level testbench runs BIST clean (every flag
clear, BIST_PASS set) and with a read fault planted in one macro of each
type at once: position cache bank 1 low half, clip store macro 2,
descriptor bank 1 and packet bank 1 part 2. BIST_FAIL then reads
0x00208404, those four flags and no other.

8 Views
=======

The views are built by ``make handoff`` into build/handoff/ from the
release 1.2 layout, by ``make handoff RELEASE=1.1`` (or ``make
handoff-eco``) into build/handoff_eco/ from the release 1.1 layout, and
by ``make handoff RELEASE=1.0`` into build/handoff_release10/, each from
the routed layout and its constraints. The LEF abstracts of release 1.1
and 1.2 hold the same pins. They are listed below.

================================= ==============================================================
View                              Made from
================================= ==============================================================
merged GDS                        the routed layout merged with the kit's cell layouts. The
                                  kit gives the clip store's register file no layout, and the
                                  merge accepts an empty cell for every SRAM.
routed database and DEF           the final stage of the layout, with the scan chains, clock
                                  tree and repair
LEF abstract                      the routed layout, with the pins on M4 and M5 and the supply
                                  pins on M9
Liberty, func, SS, TT and FF      the routed layout with extracted parasitics, in the func mode,
                                  with the SRAMs' typical views at every corner
netlist, with and without supply  the routed layout, scan chains included
pins
SPEF                              extraction of the routed layout. The kit's extraction rules hold
                                  one model, so the one SPEF serves SS, TT and FF.
SDC, func and shift               the constraints of each mode, standing alone
================================= ==============================================================

9 Sign-off coverage
===================

Sign-off ran timing at SS, TT and FF in both modes, with the kit's one
set of extraction rules at every corner, power and static drop at TT,
and the deck, routing, pin and equivalence checks. The checks below did not cover the whole block, and
the figures named rest on them.

======================== =============================================== ==========================
Check                    Not covered                                     Figures that rest on it
======================== =============================================== ==========================
DRC                      The deck ran on 131 of the die's 651 windows,   every DRC result
                         drawn at random. 454,256 markers in 14 rules
                         that stock blocks break too were not judged.
                         The kit has no antenna rules.
LVS                      The kit has no LVS deck. The GDS's metal and    connectivity of the GDS
                         vias were traced to the cells' pins and no
                         device was extracted. The SRAMs are black boxes
                         taken as their LEF pins.
SRAM views               The SRAMs have typical views only, used at SS   every path into or out of
                         and FF with a 10% derate, against 5% on cells   an SRAM, SRAM power
                         and wires.
power                    Activity comes from a run without cell delays,  power, drop
                         so glitch power is left out. Each SRAM counts
                         3 mW in every cycle.
drop                     Static only, with the 16 um pad of section 5.1. the drop of section 5.2
                         Dynamic drop and current density were not
                         analysed.
equivalence              Compared with ``scan_en`` and ``scan_mode`` at  the scan outputs, which
                         0 and the scan outputs left out. 665 of 82,727  the simulated shift
                         compare points, in the setup pipe's edge area,  covers instead
                         rest on 20,000 random cycles.
======================== =============================================== ==========================

