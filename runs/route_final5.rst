==================================================
Routed block after the clip engine rework (route-final5)
==================================================

The layout was rebuilt four times after the clip engine's rework, at four
threads each. The last of them was taken for the release layout, but the
stock flow had remade its placement by date and dropped the
placement-stage repair, and a clean build does not give it
(runs/route_final6.rst). Every figure
below is from the routed-layout check (``make route-check``, SS setup and
FF hold with the flow's extraction) and the clock report
(``make clock-report``).

1 Layouts
=========

The four layouts and what changed between them are listed below.

================== ========= ========= ========= ============ =====================================
Layout             Setup SS  Hold SS   Hold FF   Utilization  Change
================== ========= ========= ========= ============ =====================================
clip-rate-layout   +17.4 ps  +27.9 ps  +14.0 ps  77.7%        rework, old SRAM taps; 12 SRAM clock
                                                              pins outside 40 +- 20 ps
clip-rate-taps     -47.8 ps  +23.4 ps  +8.4 ps   77.6%        new SRAM taps, review fixes E13, E15
oq-gates           +5.6 ps   +32.1 ps  +12.7 ps  77.6%        ras_ready off the output queue's
                                                              clock gates
route-final5       +7.6 ps   +28.3 ps  +13.5 ps  78.9%        supply grid centred on the bumps
================== ========= ========= ========= ============ =====================================

The router ended each with no violation and no unrouted net.

2 Output queue clock gates
==========================

With the rework the core clock's register mean moved from about 298 ps
to 330 ps, as the tree grew to 32,378 registers. The two clock gates of
the output stage sit about 150 ps ahead of the mean, because each drives
a 768-bit register. Their enables took ras_ready, whose budget of 400 ps
counts from the mean, so the path missed by 47.8 ps. The placement-stage
repair then stalled on it, and about 1,200 other endpoints were left up to
36 ps short. The lines of the report are given below.

.. code-block:: text

   Startpoint: ras_ready (input port clocked by core_clk)
   Endpoint: u_output_queue.u_cg_skid.u_icg
    347.4  347.4   clock network delay (propagated)
    400.0  747.4 v input external delay
      6.9  968.8 ^ u_output_queue.u_cg_skid.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
    192.8 1026.2   clock network delay (propagated)
    -80.2  921.0   library setup time
           -47.8   slack (VIOLATED)

Both enables now come from registers alone (commit 1b2d83e), and the
output register holds through a select. On the old layouts this path had
37 to 41 ps of slack, so the rework's larger tree, not the new taps,
took it away.

3 SRAM clock taps
=================

The tap script of the clock tree was rewritten for the four SRAM clock
pins that missed the plan's 40 ps lead on the layout of the frozen RTL.
Its causes and the rule that replaced it are given in the floorplan
document, section 8. The leads on the layout of the frozen RTL, before and
after, are listed below (ps, SS, no derate).

================================ ============================ ============================
Pins                             Before                       After
================================ ============================ ============================
clip store 0 to 5                34.8 43.4 37.1 34.4 38.9 36.4 33.5 44.1 32.0 34.7 39.9 33.2
descriptors 0, 1                 20.8 29.8                    36.8 39.2
position cache 0.0 0.1           38.3 61.6                    41.9 41.2
position cache 1.0 1.1           46.1 46.5                    38.1 36.7
position cache 2.0 2.1           31.4 38.8                    35.3 38.4
position cache 3.0 3.1           17.5 35.9                    49.0 39.3
packet pool 0.0 0.1 0.2          84.8 32.2 62.8               47.8 48.1 42.8
packet pool 1.0 1.1 1.2          38.9 36.9 45.9               45.5 42.4 36.4
================================ ============================ ============================

On route-final5 every SRAM clock pin lies within the band, and every
core_clk register within 29.6 ps of the mean (limit 30 ps). Setup into the
SRAMs at SS gained 29 ps and the read paths 18 ps on the frozen layout,
and input hold at FF stayed at 24.6 ps, so the plan's 40 ps lead was
kept.

4 Supply grid
=============

The M8 and M9 straps sat 1 um low and to the left of the plan, because
the offset was given as a strap's edge where the grid takes its centre
line. Every bump centre then lay on a VSS via stack. The offset is now the
centre line and both rails have two straps under each 16 um pad. The
sign-off IR check at full load (230.7 mW, power of route-final4) gave the
drops below.

============================================= ======= ======= =======
Feed points                                   Layout  VDD     VSS
============================================= ======= ======= =======
16 um pad                                     before  1.35%   1.35%
16 um pad                                     after   1.35%   1.53%
one point, on the own strap at the bump row   before  4.24%   2.40%
one point, on the own M8 and M9 crossing      after   2.20%   2.43%
============================================= ======= ======= =======

VSS under the pad rose because it lost the third strap that it had only
through the offset error. With one point a bump the VSS figure stays
0.03 points over the 2.4% limit, so integration must still give each bump
vias to the straps under its whole pad. Both worst points lie in the clip
store, beside bumps of the other net. A KLayout DRC run of the flow's deck
on a window around the keep-out found no M7 to M9 width or spacing
fault before or after. The drop on route-final5 itself is that of the
whole sign-off run (runs/signoff.csv).

5 Worst setup path
==================

The worst setup path of route-final5 runs from the descriptor ring's
request pointer to the address of descriptor macro 0, at +7.6 ps. The
macro's clock is tapped about 40 ps ahead of the registers, which this
path pays. Next come the product registers of the setup pipe's plane
lanes (+9.9 ps) and of the clip entry unit's multiplier (+11.2 ps).

Should the descriptor path go negative, the first change is a lead at the
low end of the plan's band for the two descriptor macros, whose read paths
had 89 ps to spare on the frozen layout. For the multipliers, whose
operands fan out from one register to several of them, the change is one
copy of the operand register for each multiplier, placed beside it, so
that the fan-out leaves the path.
