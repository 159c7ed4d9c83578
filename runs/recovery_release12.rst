===================================================
Power and area recovery, release 1.2 (route-rel13)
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

8 Not done
==========

- Release 1.2 is not signed off (section 7). The slew repair after the
  swaps, the port buffers kept through the placement repair and a clock
  repair of the late leaf were not made, and no whole run followed.
- The record was written on route-rel12, not on the release layout.
- Synthesis clock gating of the 16,592 enable multiplexers, the largest
  power step left, was not tried.
- Only one placement of release 1.2 with frozen pins was routed; the
  clock and slew misses were not checked against a second draw.
- The hold figures of the hold-buffer table count cells by the names
  that the repair gives them; the setup repair at global route removed
  some of them again, and hold was then met by other cells.
