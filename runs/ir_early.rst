.. ============================================================================
.. ir_early.rst : early static drop estimate on the placed block
.. ============================================================================

==============================================
Early static drop estimate at placement
==============================================

The static drop of VDD and VSS was estimated on the placed database
``build/flow/results/asap7/csu/base/3_place.odb`` (PIPES = 1, 142,174
instances with taps) with ``flow/ir_estimate.tcl``, run by the layout tool.
All figures are estimates. They rest on placement parasitics, no clock tree,
assumed activities and typical-only SRAM views.

1 Method
========

Cell power comes from report_power at the typical corner (TT libraries of
all three Vt, 0.7 V) with the placed constraints and placement parasitics.
Full load was modelled with the activities below. Clock nets keep their own
activity of two transitions a period.

================================ ==================== ==========================
Pins                             Activity (per cycle) Reason
================================ ==================== ==========================
vtx_data                         0.5                  one random vertex a cycle
tri_data                         0.167                one triangle in three cycles
vtx_valid, tri_valid, ras_ready  held high            stream never stalls
APB, scan, resets                held                 idle
clock gate enables (248 ICG)     held high            every stage busy
register outputs (25,709)        0.167                new random word once a triangle
================================ ==================== ==========================

Each SRAM was given 3 mW by set_pdnsim_inst_power in place of its Liberty
figure. The 1.25 times case scales every instance power. M8 and M9 were
given the extraction rules' 8.4e-3 and 8.9e-3 per micron at minimum width,
which the tool turns into 0.336 and 0.356 ohm per square. Note that these
are not 8.4 and 8.9 mohm per square: the grid's M5 is 0.463 ohm per square
in the database, and M9 is no better.

Sources sit on the 24 bumps of the 50 um checkerboard (12 for each net, VDD
at (25, 25) um). Each bump was modelled once as one point on the M9 strap of
its own net and once as a 16 um square on M9 around the bump centre.

2 Power
=======

The power at full load is given below. Both nets carry the whole current.

==================================== ============ ===============
Part                                 Power (mW)   Share
==================================== ============ ===============
Sequential                           33.7         11%
Combinational                        217.0        68%
Clock nets (no tree)                 1.9          1%
Standard cells in all                252.3        79%
SRAMs (22 x 3 mW)                    66.0         21%
Total, each rail                     318.3        5.4 W/mm2
==================================== ============ ===============

With register outputs left to the propagation from the ports (activity 0),
the cells fall to 34.2 mW and the total to 100.2 mW. The two runs bound the
estimate. The figure of about 3 W/mm2 (176 mW) in section 8 of the
Ganzhou-CSU specification lies between them.

3 Drop on the present grid
==========================

The worst drop per rail is given below in percent of 0.7 V. The limit is
2.4% at 1.0 times and 3% at 1.25 times full load.

=========== =========== ========= ========= ========= =========
Power       Sources     VDD 1.0x  VSS 1.0x  VDD 1.25x VSS 1.25x
=========== =========== ========= ========= ========= =========
318 mW      point       36.2      34.3      45.3      42.9
318 mW      16 um pad   29.3      30.3      36.6      37.8
100 mW      point       12.2      12.1      15.3      15.1
100 mW      16 um pad   10.6      10.9      13.2      13.7
=========== =========== ========= ========= ========= =========

The grid fails by a factor of 5 even at the low bound. The report of VDD
at full load with point sources reads:

.. code-block:: text

   Total power      : 3.18e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 4.46e-01 V
   Average IR drop  : 8.89e-02 V
   Worstcase IR drop: 2.54e-01 V
   Percentage drop  : 36.22 %

The worst drop lies along the north edge of the core between x = 125 and
225 um, over the setup pipe and the descriptor SRAMs, with its peak at
(177.3, 192.5) um, straight above the keep-out. There the keep-out cuts the
M5 and M7 straps from the south, and no bump row lies north of y = 175 um,
so the top 20 um is fed only along M6 and M7 from the last M8 pair. The
rest of the die still shows 55 to 70 mV next to the bumps.

The cause was split by making one group of layers nearly ideal (resistance
times 0.01) at full load, with point sources. The drop is spread over every
level, so no single layer can fix it.

================================== =========== ===========
Layers made ideal                  VDD (%)     VSS (%)
================================== =========== ===========
none                               36.2        34.3
M8, M9                             21.2        16.1
M5, M6, M7                         15.2        13.7
M5                                 21.7        20.9
M6, M7                             16.9        15.3
M1, M2 rails                       23.2        19.6
vias V1 to V8                      33.3        31.0
================================== =========== ===========

4 Trial grid
============

A copy of the grid script (``build/ir/pdn_strong.tcl``) was rebuilt over the
same placement with pdngen. The changes are listed below. M8 and M9 allow
at most 2 um a strap, so the mesh grows by more pairs, not by width. Every
bump still lands on a strap of its own net.

====== ========================== ==========================
Layer  Present                    Trial
====== ========================== ==========================
M5     0.120 um every 5.4 um      0.216 um every 2.7 um
M6     0.288 um every 5.4 um      0.576 um every 5.4 um
M7     0.544 um every 10.8 um     1.088 um every 5.4 um
M8, M9 1.6 um pair every 50 um    2.0 um pair every 12.5 um
====== ========================== ==========================

The drop at full load (318 mW) on the trial grid is given below.

=========== ========= ========= ========= =========
Sources     VDD 1.0x  VSS 1.0x  VDD 1.25x VSS 1.25x
=========== ========= ========= ========= =========
point       9.4       10.1      11.8      12.6
16 um pad   6.6       9.1       8.3       11.3
=========== ========= ========= ========= =========

With M8 and M9 pairs every 25 um in place of 12.5 um the point case read
12.6% (VDD) and 13.1% (VSS). The trial grid cuts the drop by a factor of
3.8 but still fails at 318 mW, and it reaches the limit only if full load is
near the low bound. The worst point stays at the north edge over the
keep-out, (196.0, 184.4) um for VDD.

5 Proposal
==========

The grid must be sized with the real full-load power from the workload's
activity, since the two bounds differ by a factor of three. Beyond the trial
grid, these steps remain:

* a bump row at y = 175 um is the last one, so extend the M8 mesh to the
  north edge and add straps over the keep-out on M8 and M9 at 12.5 um;
* give the top 25 um band its own M6 and M7 straps at half the pitch;
* ask for a denser bump pitch (35 um) or a thicker top metal, since ASAP7's
  M8 and M9 are as resistive as M5;
* add decap and power-aware spreading around the setup pipe.

6 Not checked
=============

The clock tree, whose buffers are missing from the power, was not built.
The routing cost of the trial grid on M5 to M7 was not measured, and its
vias were not checked against the deck. Current density, dynamic drop and
the SRAMs' own grids were not analysed. A newer placement was being built
while this ran and was not used.

Outcome
=======

The trial grid was taken into the flow with the M8 and M9 pair at a
quarter of the bump pitch (12.5 um), since those layers carry no signals.
The denser M5 to M7 straps take about a tenth of M5 and M6 and a fifth of
M7 from signal routing, which the next placement's global route judges.
The drop still has to be measured again on that layout with the real
full-load activity from the workload run.
