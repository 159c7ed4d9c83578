===============================================
Power and cells of release 1.1 (breakdown-eco1)
===============================================

Release 1.1 is the routed layout route-eco1, built in a clean clone of
commit 59b7d5f. The run breakdown-eco1 split its standard-cell power,
cells and clock trees by function and by unit, with three scripts on
that clone's files:

- tests/checks/power_breakdown.py on the per-instance power table of
  the power check of the release sign-off run of the ECO configuration
  (``make signoff-run-eco ECO_SIGNOFF_FLAGS=--release``, same clone) and
  on the routed DEF,
- tests/checks/cell_census.py on the routed DEF,
- flow/breakdown.tcl on the routed database with its SPEF and
  constraints/csu_func.sdc, once at the slow corner (``CORNER=slow``)
  and once at the fast one (``CORNER=fast``).

The scripts were not committed when they ran. The sign-off run ended
with the verdict PASS. The power is that of its full-load workload
(5,440 ns at the signed-off periods) at the typical corner, with
extracted parasitics, as the sign-off power check measures it. The table holds internal,
switching and leakage power for every instance, and the tables below
keep these three columns apart.

1 Totals
========

The totals agree with the figures recorded for release 1.1, as shown
below. The cell area is that of signoff-eco1 (runs/signoff.csv), and the
cell count and standard-cell power are those of the README (section 1).

============================== ================ ================
Figure                         breakdown-eco1   Recorded
============================== ================ ================
standard-cell area             27,878.6 um2     27,879 um2
standard cells                 189,391          189,391 placed
standard-cell power, full load 78.85 mW         78.8 mW
SRAM power, Liberty views      93.77 mW         93.8 mW
============================== ================ ================

The area counts every cell but fill, decap, tap and the SRAMs, as the
sign-off placement check does. The standard-cell power is the sum of all
instances but the 22 SRAMs in the power table, where fill, decap and tap
cells draw nothing. The README's 78.8 mW is the sign-off power less its
macro and pad power (tests/checks/power_ratios.py). The report of the
sign-off run gives 238.62 mW in all, 159.77 mW for the macros and none
for pads, which leaves 78.85 mW. The macro power holds the SRAMs'
Liberty power (93.77 mW) and the specification's 3 mW for each of the 22
macros (66.0 mW), which the limits file adds. Both ways leave the same
standard cells, so the totals differ by rounding only. The report's
internal, switching and leakage power (137.23, 31.97 and 3.42 mW) equal
the sums of the table's columns over all instances.

2 Power by function
===================

Standard-cell power at full load is given below by group, in mW
(breakdown-eco1). The groups are taken from instance and cell names
(tests/checks/cell_census.py). Shares are of the 78.85 mW.

==================== ======= ======== ========= ======= ======= ======
Group                Cells   Internal Switching Leakage Total   Share
==================== ======= ======== ========= ======= ======= ======
scan flops           32,681  24.404   2.773     0.116   27.293  34.6%
logic from synthesis 104,722 9.860    12.555    0.349   22.764  28.9%
clock network        3,733   9.333    9.689     0.031   19.053  24.2%
repair buffers       19,284  1.639    6.059     0.090   7.788   9.9%
hold buffers         28,510  1.365    0.584     0.002   1.951   2.5%
tie cells            461     0.000    0.000     0.000   0.000   0.0%
total                189,391 46.600   31.660    0.587   78.848  100%
==================== ======= ======== ========= ======= ======= ======

Every register is a scan flop, and 24.4 of their 27.3 mW is internal
power. The clock network draws 16.538 mW in its tree buffers (3,401
cells), 0.751 mW in the SRAM clock taps (51) and 1.764 mW in the clock
gates (281). Of the repair buffers, the setup buffers draw 3.723 mW, the
setup inverters 2.601 mW, the inverter remap 0.981 mW, the port buffers
0.434 mW, the scan output buffers 0.028 mW and the slew and load repair
0.021 mW. Leakage is 0.7% of the total at the typical corner. The logic
row holds the 37 gates of the ECO (``eco_*``).

The sign-off report cuts the same power in three groups. Its clock power
(19.05 mW) is the clock network above, its sequential power (27.29 mW)
the flops, and its combinational power (32.50 mW) the logic, repair,
hold and tie cells together.

3 Power by unit
===============

Synthesis keeps the unit only in the names of registers, clock gates
and tie cells. A gate of synthesis therefore takes the unit of the
nearest named cell in its fanout, found by tracing the DEF's nets back
from every named cell through unnamed gates and layout buffers. Cells
that the layout added (clock tree, repair and hold buffers) keep their
own row. The power at full load by unit is given below, in mW
(breakdown-eco1).

========================== ======= ======== ======== ========= ======= ======= ======
Unit                       Cells   Area um2 Internal Switching Leakage Total   Share
========================== ======= ======== ======== ========= ======= ======= ======
setup pipe (``g_pipe[0]``) 53,087  8,758.4  22.743   11.785    0.280   34.809  44.1%
clip engine                55,847  10,156.7 4.992    1.194     0.164   6.350   8.1%
output queue               7,921   1,363.8  2.077    0.844     0.014   2.934   3.7%
classifier                 6,565   1,054.3  2.407    0.390     0.006   2.803   3.6%
SRAM wrappers              3,730   347.3    0.344    1.713     0.003   2.059   2.6%
intake                     3,950   784.9    0.981    0.219     0.005   1.205   1.5%
reorder                    3,218   551.6    0.947    0.087     0.003   1.037   1.3%
APB registers              1,959   330.7    0.532    0.001     0.006   0.539   0.7%
unit clock gates           87      12.2     0.038    0.025     0.000   0.063   0.1%
memory BIST                1,753   211.8    0.008    0.003     0.000   0.012   0.0%
reset synchronizers        16      4.1      0.010    0.000     0.000   0.010   0.0%
no unit reached            12      0.5      0.000    0.000     0.000   0.001   0.0%
added by the layout        51,246  4,302.3  11.521   15.400    0.107   27.028  34.3%
========================== ======= ======== ======== ========= ======= ======= ======

The SRAM wrappers are the standard cells of ``g_pcache``, ``g_clipstore``,
``g_desc`` and ``g_pktq``, which are their tie cells and the gates whose
nearest named load is a macro. The unit clock gates row holds
``u_cg_*``, ``g_pipe_gate`` and their enable registers ``en_*_q``, and
the gates inside a unit stay with that unit. The 12 cells of no unit are
inverters that drive output port buffers only.

The setup pipe draws 44% of the standard-cell power on 31% of the area,
as every visible triangle of the workload passes through it. The clip
engine holds the largest area but draws 8%, with little switching
(1.19 mW), since it works only on the triangles that need clipping. The
APB registers and the BIST draw almost nothing at full load.

4 Cells and area by function
============================

The cells and their area by function on route-eco1 are listed below
(breakdown-eco1). The repair buffers are named by the repair that
inserted them.

============================================== ======= =========
Function                                       Cells   Area um2
============================================== ======= =========
logic from synthesis (with 37 ECO gates)       104,722 11,366.3
scan flops                                     32,681  12,023.4
other registers                                0       0.0
clock gates                                    281     166.4
slew and capacitance repair (``load_slew*``)   781     79.3
setup repair buffers (``rebuffer*``)           4,436   435.7
setup repair inverters (``rebuffer*``)         7,579   448.6
setup repair splits (``split*``)               0       0.0
port buffers (``input*``, ``output*``)         1,054   70.9
inverter remap (``remap*``)                    5,418   468.6
scan output buffers                            16      1.2
hold buffers (``hold*``)                       28,510  2,096.5
clock tree buffers                             3,401   694.6
SRAM clock taps                                51      6.9
tie cells                                      461     20.2
standard cells                                 189,391 27,878.6
fill and decap                                 117,151 7,100.1
tap and end cells                              10,807  315.1
SRAM macros                                    22      17,362.2
============================================== ======= =========

The slew and capacitance row holds 780 ``load_slew`` buffers and one
``wire`` buffer. The clock tree buffers are 3,380 on ``core_clk`` and 21
on ``apb_clk``.

5 Hold buffers
==============

route-eco1 has 28,510 hold buffers, as many as the release layout that
it starts from, since the ECO added none. The issue that asked for this
breakdown quoted 13,856. That figure comes from the run record Clock
tree of the whole block (section 2), where the tree step was tried on a
placement with estimated wires, and it is not a count of any routed
layout. The flow logs of the release layout in the same clone show where
the buffers were inserted.

====================================== ===============
Stage                                  Hold buffers
====================================== ===============
floorplan repair                       37
placement repair                       8
clock tree stage (15 ps margin)        20,933
global route repair                    3,756
repair after detailed routing          3,816
inserted in all                        28,550
in the layout                          28,510
====================================== ===============

The clock tree stage found 19,270 ends under its margin. Its worst end
was a scan input:

.. code-block:: text

   [INFO RSZ-0046] Found 19270 endpoints with hold violations.
   ...
   [INFO RSZ-0032] Inserted 20933 hold buffers.

flow/breakdown.tcl follows each hold buffer's output through buffers and
inverters to the pins that it reaches. A scan flop's ``SI`` is scan
shift, an SRAM input is into SRAM, an output port is to ports, and any
other register or gate input is functional. A functional buffer is then
followed back through buffers to its source, which is either an input
port or a cell in the core. The classes on route-eco1 (breakdown-eco1)
are listed below.

====================================== ======= ========= ======
Class                                  Buffers Area um2  Share
====================================== ======= ========= ======
scan shift                             23,309  1,704.3   81.8%
functional and scan shift (one net)    1,525   120.2     5.3%
functional, from the core              2,759   193.2     9.7%
functional, from ports                 912     78.5      3.2%
into SRAM                              5       0.3       0.0%
to ports                               0       0.0       0.0%
====================================== ======= ========= ======

The scan shift buffers pad the direct flop-to-flop links of the chains,
which the layout times together with the functional paths. All hold
buffers together are 7.5% of the standard-cell area and draw 2.5% of its
power (1.95 mW) at full load. All but two are ``BUFx2`` (15,709),
``HB1xp67`` (4,931), ``HB2xp67`` (4,784) or ``BUFx4`` (3,084) cells, and
27,267 of them drive a single pin. Of the 28,510 buffers, 12,105 stand
in 5,409 chains, where one hold buffer drives the next (6,696 are driven
by another hold buffer). The longest chain has five.

6 Clock trees
=============

The clock arrival at the register clock pins was measured without the
OCV derates, with the routed parasitics, at each corner in a session of
its own. A level counts the buffers between the port and the buffer, so
the buffer that the port drives is at level 0. Clock gates pass the
clock on and are not counted. Wire length is that of the routed wires of
every net from the port to the clock pins. The figures of both trees
(breakdown-eco1) are given below.

================================== ================== ================
Figure                             ``core_clk``       ``apb_clk``
================================== ================== ================
registers                          32,384             297
clock buffers                      3,431              21
clock gates on the tree            281                0
wire length                        104,169 um         479 um
insertion mean, SS                 389.5 ps           88.1 ps
insertion min to max, SS           371.6 to 414.4 ps  86.8 to 95.4 ps
spread, SS                         42.8 ps            8.6 ps
insertion mean, FF                 230.4 ps           51.7 ps
insertion min to max, FF           216.5 to 252.3 ps  50.6 to 57.3 ps
spread, FF                         35.8 ps            6.8 ps
SRAM clock pins, SS                337.1 to 357.6 ps  -
SRAM clock pins, FF                185.2 to 207.8 ps  -
================================== ================== ================

The ``core_clk`` buffers are the 3,380 tree buffers and 51 SRAM taps,
leaves, stages and drivers. The SRAM rows cover the 16 single-port
``clk`` pins and the six register files' ``rclk`` pins, which the timer
takes as register clocks. At SS the latest register lies 24.9 ps after
the mean and the SRAM pins lead the mean by 31.9 to 52.4 ps, as the
README gives. The spread is the whole range, not the distance from the
mean that the specification bounds.

The buffers by level are listed below.

===== ============ ===========
Level ``core_clk`` ``apb_clk``
===== ============ ===========
0     1            1
1     5            5
2     7            15
3     19           -
4     44           -
5     130          -
6     378          -
7     1,318        -
8     1,189        -
9     257          -
10    83           -
===== ============ ===========

7 Recovery plan
===============

The plan below takes each cause from the tables above, with its share of
release 1.1's 27,879 um2 and 78.8 mW, the fix that release 1.2 applies
and the figure that the fix was expected to gain. The outcome of each
step is in runs/recovery_release12.rst.

=============================== =============== ====================================== =====================
Cause                           Share           Fix                                    Expected gain
=============================== =============== ====================================== =====================
hold buffers on scan links      23,309 cells,   chains reordered by clock leaf after   15,000 buffers,
between leaves                  1,704 um2       the tree, so that links share a leaf   1,100 um2, 1.3 mW
hold margin of 15 ps after the  19,270 ends     margin of 5 ps after the tree, 3 ps    most of the rest of
tree, 8 ps routed, beside a     under it        routed (flow and sign-off hold agree   the hold buffers
flow-to-sign-off gap of 0.1 ps                  to 0.1 ps)
hold repair padding ends that   (seen at global repair mends misses only               a further 3,000
meet the margin                 route of                                               buffers
                                route-rec2)
weak xp cells barred in         logic 11,366    xp cells free in synthesis and layout  about a tenth of the
synthesis and layout            um2, 22.8 mW;                                          logic area and of its
                                repair 7.8 mW                                          switching power
SLVT cells where slack is       SLVT 28% of     threshold swaps by slack on the routed internal power of the
spare (SLVT draws 1.5 times     cells; rises    layout, registers and clock network    swapped cells, and
RVT's internal power)           once the RVT    kept                                   SLVT back under 32%
                                hold buffers go
registers clocked every cycle   scan flops      not in this release: synthesis clock   the largest share
                                27.3 mW, 34.6%; gating of the 16,592 enable            left; see the README's
                                clock network   multiplexers                           open items
                                19.1 mW, 24.2%
=============================== =============== ====================================== =====================

The registers and their clock network draw 58.8% of the standard-cell
power, and no setting of the flow reaches it. Synthesis maps every
register with an enable to a flop and a multiplexer (16,592 AO32x1
cells in the netlist of release 1.1's RTL), so each of the 32,681 flops
takes the clock every cycle.

8 Not checked
=============

- The unit of a synthesized gate is inferred from its fanout. A gate
  that feeds two units is counted in the one nearer to it, and the gates
  that feed an SRAM only are counted with the SRAM wrappers.
- A gate's input behind a hold buffer counts as functional without
  following the logic to its registers, so a hold buffer that reaches
  only gates is functional even where those gates lead to an SRAM or a
  port.
- The power is that of one workload at the typical corner. No other
  workload, corner or the idle and partial loads were broken down.
- The SRAM power that the limits file adds (3 mW a macro) is not split,
  and the SRAMs are left out of every table but the totals.
