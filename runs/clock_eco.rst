==================================================
Clock arrivals on the routed layout (route-final7)
==================================================

On route-final6, the clean build, the clock report (``make
clock-report``, SS, no derates) failed two of the tree's own bounds: the
core_clk registers lay within 32.6 ps of their mean against 30 ps, and
the clock pin of g_pktq[1].g_part[0] stood 60.2 ps ahead of the mean
against 40 +- 20 ps. Signoff's own clock checks cover only the port
registers, which stayed within 15.8 ps on the earlier layout.

1 Cause
=======

The six latest registers (u_clip_engine.g_buffer[7].vertex bits, 27.9 to
32.6 ps after the mean) all hang from one leaf, clkbuf_leaf_6__035384_, a
BUFx4 whose output reaches its six registers over a long wire: 366.8 ps at
its input, 416.6 ps at its output, 53 ps of slew. The tree builder had
sized it on estimated wires. The three packet-bank taps stood 56 to 63 ps
ahead with the derates of the repair session.

2 Attempts
==========

All three are steps of the routed-layout repair (flow/eco.tcl), which
runs after detailed routing; only the touched nets are routed again.

============= ============================================ ===============================
Attempt       Change                                       Result
============= ============================================ ===============================
1             measure before the setup and hold repair;    the repair session refused the
              a BUFx2 in front of each early SRAM pin      buffer: the tap script keeps
                                                           SRAM clock nets dont_touch
2             measure after the repair; dont_touch lifted  on a layout whose placement the
              for the new buffer                           stock flow had remade (as
                                                           route-final5): the BUFx2 took
                                                           65 ps, three leads fell to -8
                                                           to -11 ps, and FF hold into the
                                                           SRAMs fell from 13.5 to 1.6 ps
3             measure after the repair; a late BUFx4 or    route-final7: registers within
              BUFx8 leaf becomes a BUFx12f; the tap of an  24.9 ps of the mean, every SRAM
              SRAM more than 55 ps ahead is made one size  pin 31.9 to 52.4 ps ahead;
              smaller                                      routed-layout check unchanged
============= ============================================ ===============================

Attempt 3 is kept. On route-final6 it changed one leaf (BUFx4 to BUFx12f)
and three packet-bank taps (BUFx8 to BUFx4), and routed eight nets again.
The routed-layout check of route-final7 equals that of route-final6:
setup +6.4 ps at SS and +172.6 ps at FF, hold +26.3 ps at SS and +13.8 ps
at FF, no unrouted net. The packet-bank leads moved from 52.3, 55.7, 46.3,
60.2, 52.1 and 53.7 ps to 52.4, 38.9, 46.3, 42.1, 52.1 and 36.8 ps.
