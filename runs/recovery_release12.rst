===================================================
Power and area recovery, release 1.2 (route-rel14)
===================================================

Release 1.2 is a second implementation of release 1.1's RTL (rtl/ with
eco/core_idle.patch, as the ECO's source copy is made) on the same
floorplan, pins, SRAM placement and clock-tree settings. Its settings are
flow/recovery/config.mk, which includes release 1.1's and changes what is
listed below, and its hooks are those of flow/recovery. The breakdown of
release 1.1 that led to each step is runs/breakdown_release11.rst.

1 Steps
=======

Each step was judged at the clock tree or global route and then routed.
The table gives the routed figures of each run, from the flow's own
reports on the routed layout (cell census, threshold mix, route report)
and, where named, a sign-off power run at the full-load workload.

============== ============================================ ========= ======== ========= ======== ====== =========
Run            Change against the run above                 Cell area Hold     SS setup  FF hold  SLVT   Cells at
                                                            (um2)     buffers  (ps)      (ps)            full load
============== ============================================ ========= ======== ========= ======== ====== =========
route-eco1     release 1.1                                  27,879    28,510   +8.0      +13.7    28.0%  78.8 mW
route-rec1     chains in clock-leaf order before the hold   26,625    7,415    +11.4     +10.0    30.8%  75.9 mW
               repair; hold margin 5 ps after the tree
route-rec2     weak xp cells free in synthesis and layout   24,694    7,554    +6.6      +9.9     -      -
route-rec3     hold repair mends misses only; 3 ps margin   24,524    1,393    +9.1      +3.1     35.2%  70.2 mW
               on the routed layout
route-rec4     threshold swaps by slack, registers          24,524    1,393    -1.1      +2.4     25.2%  -
               included (rejected)
route-rel12    threshold swaps by slack, clock network and  24,524    1,393    +5.0      +3.1     24.2%  69.6 mW
               registers kept (clean clone of 9135402)
route-rel13    release 1.1's pins, held through pin         24,518    1,202    +2.4      +3.4     23.9%  68.9 mW
               placement; swap allowance 1 ps (clean clone
               of 97a73d7)
route-rel14    port buffers, router clean-up, late clock    24,657    1,593    +4.7      +3.4     23.5%  69.3 mW
               leaves and slew mended on the routed layout
               (clean clone of 3a2eac2, section 8)
============== ============================================ ========= ======== ========= ======== ====== =========

The cell area counts standard cells and taps, as sign-off's
cell_area_um2 does (27,871.9 um2 on route-final7, 27,878.6 on
route-eco1). The power of route-rec1 and route-rec3 is from
``signoff run signoff/csu_recovery.toml --only power`` on each layout
(235.6 and 230.0 mW in all, of which 159.8 mW are the SRAMs).

2 Scan chains in clock-leaf order
=================================

Release 1.1 stitched the chains by location after global placement,
before the clock tree existed, so 24,559 of the 32,673 links joined flops
on different leaves. The shift path from one flop's QN to the next SI has
no logic, and the leaves' skew decided its hold slack. The hold slack of
every endpoint was read on release 1.1's tree (4_cts of the release
netlist) with its hold buffers taken out, and again after the chains were
put in leaf order in the same session.

========== ====== ======== ======== ======== ======== ========
Endpoints  Pins   < 0 ps   < 5 ps   < 10 ps  < 15 ps  Worst
========== ====== ======== ======== ======== ======== ========
shift, as  32,673 2,052    5,193    10,907   17,393   -75.6
stitched
shift, in  32,673 220      517      1,260    3,483    -70.5
leaf order
functional 68,532 366      488      918      1,854    -40.7
SRAM       3,186  0        0        0        0        +15.8
output     821    0        0        0        0        +22.6
========== ====== ======== ======== ======== ======== ========

The repair after the tree had a margin of 15 ps on top of the
constraints' 8 ps hold uncertainty, so the 19,247 endpoints under 15 ps
took 20,933 hold buffers, and the routed-layout repair (8 ps margin) took
7,570 more. flow/recovery/scan_order.tcl reorders each chain after the
tree, keeping its flops, its ports and its two end flops (whose links to
the ports the placement repair may have buffered): the flops of one leaf
in a row, and the leaves along the chain's strip as the first stitch
ran. On route-rel13, 2,824 links join two leaves instead of 23,991. The
first version also moved the end flops and failed on route-rel13's first
build, where the placement repair had taken out a scan output buffer.
The chains keep their lengths
(2,158 or 2,159 core flops, 297 on ``pclk``), and the project's scan check
shifts all 16 on the final netlist.

The hold margin after the tree was set to 5 ps, and that of the routed
layout to 3 ps. On route-final7 the flow's routed hold (+13.8 ps at FF)
and sign-off's (+13.7 ps) differed by 0.1 ps, so 3 ps covers the
difference between the two timers with room to spare.

3 Weak cells free
=================

Synthesis and layout of release 1.1 barred every cell named ``*xp*``
(the platform's default, to ease congestion), which holds the smallest
drive of most gates (NAND2xp33, AOI21xp5, INVxp67 and so on) and the
delay cells HB1xp67 to HB4xp67. With them free, synthesis of the same
RTL gave 20,033 um2 against 22,601 um2 (-11.4%), and the routed layout
24,694 um2 against 26,625. The router left no violation, and utilization
fell from 75% to 73% of the core.

4 Hold repair without padding
=============================

The layout tool's hold repair also pads ends that already meet the hold
margin narrowly. At global route of route-rec2 it reached the margin
after 1,587 buffers and went on to 4,643. tools/hold_policy.tcl has every
hold repair of the clock-tree, global-route and routed stages mend only
the ends that miss the margin. With it, global route took 658 hold
buffers, and the routed-layout repair 4. The census counts 1,393 cells
named by the hold repair on the routed layout, since the setup repair
at global route took some out again.

5 Threshold swaps
=================

Without the hold buffers, which were RVT, SLVT rose to 35.2% of the
cells, over the specification's 32%. flow/recovery/vt_swap.tcl runs after
the routed-layout repair: each step swaps every cell of one flavour whose
slack is above the step's threshold to a slower flavour of the same
footprint, and then takes back each swapped cell whose own slack, or
that of a net feeding it, fell below 5 ps, until none is left. A step
that still leaves setup under 5 ps is undone. No wire changes.

The first version (route-rec4) also swapped registers. In its own
session it ended at +5.0 ps, but a fresh timing of the layout read
-1.1 ps: a register's clock pin load moves the clock arrival at the
registers, and the port delays count from the register mean, which the
constraints compute when they are read. Registers, clock gates and the
clock tree therefore keep their flavour, and a fresh timing of the
result agrees with the stage's own.

6 Pins
======

Release 1.0 placed its pins with the floorplan, by interface, edge and
order, and the placement stage's pin placer placed them again by their
nets. In route-rel12 all 1,108 signal pins stood elsewhere on their edges
than in release 1.1 (``clk`` at 148.332 um against 138.636 um), which the
frozen table of the release run would have refused. Release 1.2 places
every signal pin where release 1.1's routed DEF has it
(flow/recovery/pins_release11.tcl, written by flow/recovery/pin_copy.py
with ``make recovery-pins``), marks them FIRM for the pin placer, which
then leaves them, and PLACED again after global placement
(flow/recovery/pins_hold.tcl and global_place.tcl). The PINS section of
route-rel13's DEF equals that of route-eco1, supply pins included.

The new placement changed timing: the routed repair of route-rel13 ended
at +7.0 ps, and the threshold swaps, which had stopped at their floor in
the first build of route-rel13, were given an allowance of 1 ps below it
(section 5). A second change that read the constraints again inside the
stage, so that port delays count from the routed register mean, was
tried and reverted: the stage then reported +5.1 ps where a fresh timing
of the layout read -6.5 ps at the ``ras_ready`` input. With the stage's
own constraints the fresh timing of route-rel13 reads +2.4 ps.

7 Results
=========

This section gives route-rel13 and its release run, which failed.
Section 8 gives the mended flow and its layout, route-rel14.

The cells of route-rel13 by function are listed below beside release
1.1's (tests/checks/cell_census.py on each routed DEF).

==================== ================= =================
Kind                 route-eco1        route-rel13
==================== ================= =================
logic from synthesis 104,722 / 11,366  108,801 / 9,997
scan flops           32,681 / 12,023   32,681 / 12,026
hold buffers         28,510 / 2,097    1,202 / 85
setup repair         12,015 / 884      15,306 / 1,085
inverter remap       5,418 / 469       5,250 / 459
slew and load repair 781 / 79          1,035 / 102
port buffers         1,054 / 71        986 / 61
clock tree and taps  3,452 / 702       2,118 / 496
clock gates          281 / 166         281 / 187
ties and scan output 477 / 21          477 / 21
taps                 10,807 / 315      10,807 / 315
standard cells       189,391 / 27,879  168,137 / 24,518
==================== ================= =================

Each entry is cells / area in um2. The logic is bigger in cells and
smaller in area, since synthesis took the small xp gates, and setup
repair took more buffers for the same reason. The clock tree has 2,066
tree buffers against 3,401 with the same settings; already route-rec1,
on release 1.1's synthesis script, had 1,964, and the cause was not
analysed.

The whole run of release 1.2 (signoff-rel12, ``make signoff`` in a
clean clone of e8ae969, 1 h 19 min) judged route-rel13 with the release
bars. Its goals and frozen table read as below.

.. code-block:: text

   frozen ports pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   goals cell_area_um2 pass 24518 (at most 25090)
   goals power_mw pass 228.68 (at most 230.7)
   FAIL  electrical   10 of 13 items passed
   FAIL  record       30 of 31 items passed
   SIGNOFF FAIL csu_recovery (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

The figures of release 1.1 and 1.2 from their release runs and own
checks are given below.

============================== ====================== ======================
Figure                         route-eco1             route-rel13
============================== ====================== ======================
standard-cell area             27,878.6 um2           24,518.3 um2
standard-cell power, full load 78.8 mW                68.9 mW
power in all                   238.6 mW               228.7 mW
partial and idle load          43.0%, 3.7%            43.2%, 3.9%
hold buffers                   28,510                 1,202
setup, func, SS                +8.0 ps                +14.5 ps
hold, func, SS and FF          +26.7 ps, +13.7 ps     +12.6 ps, +1.1 ps
drop, 16 um pad, VDD and VSS   1.32%, 1.47%           1.31%, 1.45%
SLVT                           28.0%                  23.9%
wire length                    1,261,398 um           1,230,171 um
registers from the mean        24.9 ps                43.3 ps (limit 30)
electrical check               pass                   4 slew pins, ras_ready
============================== ====================== ======================

The electrical failures come from two sources. Of the four pins over
0.32 ns, the two slowest are HB1xp67 delay cells that the setup repair
placed as rebuffers in front of 52 and 62 um of wire (rebuffer20184
reaches 0.363 ns at SS); the other two were not looked at, and the swaps
leave slew limits unchecked. ``ras_ready``
lost its input buffer when the placement repair rebuilt the logic
behind it (remap31139, an AO21x2, is now its only load). The record
check failed because the record runs did not include the size check,
so the synthesized cell count had no row; it has one now (record-size).
The project's clock report fails on one gated leaf of the clip engine's
buffer slot 11, 38 to 43.3 ps after the mean behind a BUFx12f leaf
buffer, a level-two buffer 40 um away over a 96 um net, and a clock
gate whose output net spans 261 um.

8 Mending after the release run
===============================

The release run of route-rel13 failed on slew and on the port buffer of
``ras_ready``, and the project's clock report failed on a late gated
leaf. Four routed-layout steps were added to the release 1.2 flow, each
from its cause. They run after release 1.1's routed repair, in the order
below (flow/recovery/route_eco.tcl). The same flow then built
route-rel14 in a clean clone of 3a2eac2 (``make signoff``).

- Port buffers. With the weak cells free the placement stage buffers the
  ports with HB1xp67 cells, and on route-rel13 the timed global
  placement made the one behind ``ras_ready`` an inverter, which the
  placement repair then folded into an AO21x2. A hook that keeps each
  port's buffer (tools/port_policy.tcl) is sourced before every stage
  that places or repairs, but the same fold still happened with it. So
  flow/recovery/port_buffers.tcl gives an input whose net reaches
  anything but one buffer or inverter a BUFx3 at its pin, after the
  routed repair and again after the clock step. On route-rel14 only
  ``ras_ready`` needed one (``port_buffer55650``). A first version that
  counted only buffers put 37 new buffers in front of inputs whose one
  load was an inverter, which sign-off accepts.
- Slew. The four pins over the limit were HB1xp67 repair buffers that
  the swaps had made RVT. Each swapped cell whose nets come above
  300 ps at the slow corner in the stage's timer, which reads these
  slews above sign-off (378.7 against 362.6 ps at the worst pin), is
  swapped back. Seven cells went back (worst 350.8 ps), and the stage
  then counted no slew violation.
- Router violations. The new placement left two M2 end-of-line
  violations beside a register pin after the first detailed route, and
  every later round kept them. Routing the nets of the report again
  did not clear them. flow/recovery/route_clean.tcl gives the cells
  named in the report two sites of room and routes their nets again,
  after which the router reported none.
- Late clock leaves. On route-rel14 before the step, the leaves of the
  clip engine's slot-15 clock gate came up to 39.9 ps after the register
  mean and three leaves of a clip datapath gate (26 to 40 registers each)
  30.7 to 32.1 ps, derates included. flow/recovery/clock_eco.tcl moves
  the highest cell above a late leaf whose registers the estimate keeps
  within 25 ps once it is fed from one level up, one cell a round onto
  each net, and splits a late leaf on a clock gate in two when no move
  fits. On route-rel14 it moved the slot-15 gate onto the input net of
  its driver and split the three datapath leaves in one round. The hold
  that this took to -5.2 ps at FF was repaired to +3.4 ps.

The step's log on route-rel14:

.. code-block:: text

   CLOCK ECO round 1: register mean 349.3 ps, latest +39.9 ps, earliest -18.7 ps, SRAM clock pins 32.8 to 53.3 ps ahead
   CLOCK ECO: u_clip_engine.g_buffer\[15\].u_gate.u_icg (registers +12.4 to +39.9 ps, for leaf clkbuf_leaf_6__035400_) fed from the input net of clkbuf_leaf_18__035294_, estimate -21.4 to +6.1 ps
   CLOCK ECO: leaf clkbuf_leaf_5__035365_ split, 13 of 26 registers to clkbuf_leaf_5__035365__split
   CLOCK ECO: leaf clkbuf_leaf_7__035365_ split, 20 of 40 registers to clkbuf_leaf_7__035365__split
   CLOCK ECO: leaf clkbuf_leaf_6__035365_ split, 14 of 28 registers to clkbuf_leaf_6__035365__split
   CLOCK ECO end: register mean 349.7 ps, latest +26.7 ps, earliest -19.2 ps, SRAM clock pins 33.3 to 53.8 ps ahead

The clock step was found in five trial builds of the same placement,
each judged by the registers' deviation from the mean with derates, as
the step reads it. The table gives the latest register after the step.

=========== ======================================================== ===========
Trial       Clock step                                               Latest
=========== ======================================================== ===========
t1          the latest leaf of each late parent fed from one level   +32.4 ps
            up; else the parent made one size larger (BUFx12f to
            BUFx16f to BUFx24)
t2          the lowest cell that fits moved up; else every late leaf +55.7 ps
            split in two
t3          as t2, leaves split only on a clock gate                 +26.4 ps
t4          the highest cell that fits, one a round onto each net    +26.8 ps
route-rel14 t4 with the router violations cleared first              +26.7 ps
=========== ======================================================== ===========

In t1 the larger parents loaded the long net in front of them and took
their late leaf from +27.0 to +27.6 and +32.1 ps. In t2 five leaves split
behind one level-two buffer loaded its net, and all ten halves came 34
to 56 ps late. In t3 five leaves of one buffer moved onto its input net
in one round, which left the buffer without loads and made the net
late, and only the third round came back within the bound. Larger late
leaves were also timed on t1 without routing: three leaves of the
datapath gate as BUFx16f and BUFx24 took the latest register from 30.8
to 33.3 and 38.6 ps.

The figures of route-rel13 and route-rel14 are given below. The flow's
figures come from its logs, the sign-off figures from the release runs
signoff-rel12 and signoff-rel14, and the rest from the own checks
own-rel13 and own-rel14.

============================== ====================== ======================
Figure                         route-rel13            route-rel14
============================== ====================== ======================
slew over 0.32 ns at SS        4 pins, up to 0.363 ns 0 pins, up to 0.291 ns
``ras_ready`` input            AO21x2 directly        BUFx3 at its pin
router violations              0                      0 (2 before clean-up)
registers from the mean        43.3 ps                25.5 ps
SRAM pins ahead of the mean    28.9 to 50.0 ps        31.7 to 51.2 ps
standard-cell area             24,518.3 um2           24,657.0 um2
hold buffers                   1,202                  1,593
SLVT                           23.9%                  23.5%
flow setup SS, hold FF         +2.4 ps, +3.4 ps       +4.7 ps, +3.4 ps
sign-off setup SS, hold FF     +14.5 ps, +1.1 ps      +12.9 ps, +2.0 ps
power in all                   228.7 mW               229.0 mW
standard-cell power, full load 68.9 mW                69.3 mW
============================== ====================== ======================

The placement differs from route-rel13's
because the port hook is sourced before global placement. It has
139 um2 more of standard cells, most of them setup repair and inverter
remap (15,839 and 6,367 cells against 15,306 and 5,250), and 391 more
hold buffers. Area, power and hold buffers stay within their targets.

``make signoff`` in a clean clone of 3a2eac2 (signoff-rel14), whose
build folder held a copy of the release 1.0 and ECO builds, built
route-rel14 in 8 minutes (DEF SHA-256 ``1423f1df...``, equal to the
trial build's and to CI run ci14's) and ran the whole sign-off with the
release bars from 17:15 to 18:31 (1 h 16 min, -j 4). Its record check
judged route-rel14 against the rows of record-rel12 and record-size.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1192 s
         slew/func/SS pass 0 pins over; worst rebuffer18977/Y 0.2912 ns (at most 0.32)
         port_buffers pass 0 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed, 1202 s
         setup/func/SS pass 0.012932 ns (at least 0)
         hold/func/FF pass 0.002007 ns (at least 0)
   PASS  frozen       4 of 4 items passed, 368 s
   PASS  goals        6 of 6 items passed, 0 s
         cell_area_um2 pass 24657 (at most 25090)
         power_mw pass 229.04 (at most 230.7)
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS csu_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on route-rel14 are listed in the README, section 1.

9 Not done
==========

- The record of the configuration was written on route-rel12 (record-rel12
  and record-size) and not written again on route-rel14; the release run
  of route-rel14 judged its figures against it.
- Synthesis clock gating of the 16,592 enable multiplexers, the largest
  power step left, was not tried.
- The clock step was worked out on one placement (five trial builds of
  route-rel14's placement). Its bound of 25 ps and its split size of 12
  registers were not tried on a second draw. Its estimate leaves out the
  load that a move adds to the net above, it undoes no round, and the
  flow goes on when the registers end outside its bound, which only the
  clock report then shows.
- The port step looks at input ports only. The output ports keep the
  placement stage's buffers, which sign-off's port check passed on
  route-rel13 and route-rel14.
- The port policy of the layout tool did not keep the buffer behind
  ``ras_ready`` through the timed global placement; the routed-layout
  step puts one back.
- The hold figures of the hold-buffer table count cells by the names
  that the repair gives them; the setup repair at global route removed
  some of them again, and hold was then met by other cells.
