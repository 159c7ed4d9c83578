==============================================
Clock tree of the whole block
==============================================

The tree step of the flow was run on the placement of the whole block
(``PIPES`` = 1, 142,821 cells) twice: once with the earlier scripts, which
only set the clock wire estimate, and once with the clock tree described
in the floorplan document (Ganzhou-CSU floorplan and power grid, section
8). Both runs read the same placed database, built the tree at the slow
corner, read the constraints again on the built tree and repaired setup
and hold at the slow and fast corners with a hold margin of 15 ps. The
figures are placement estimates (``estimate_parasitics -placement``) and
rest on typical-only SRAM views.

1 Changes
=========

The earlier scripts left the SRAM clock pins on the tree and gave the tree
builder no skew bound. The new scripts disconnect the 28 SRAM clock pins
before the tree is built, bound the skew at 30 ps (``CTS_ARGS``), and join
the SRAMs to the ungated part of the tree afterwards, through a BUFx4 tap
and a BUFx8 leaf each, 40 ps ahead of the register mean. The six
clip-store macros share one tap.

Three earlier versions of the taps failed, for the reasons given here.

- A tap at the SRAM pins, fed from a tree net far away, was late by 70 to
  300 ps. A BUFx4 takes 76 ps into one 25 fF SRAM clock pin at the slow
  corner, and the long branch slowed the tree net too.
- One BUFx12f driving all twelve clip-store pins left them 180 ps apart,
  because it drove 300 fF over 100 um of resistive wire. Each clip-store
  macro now has a leaf of its own.
- Six taps on one tree net (``clknet_2_1__f_clk``, from 27 to 40 fF) made
  the MBIST registers behind it 20 ps late, and the register spread grew
  from 22 to 42 ps. A tree net now takes one tap at most.

2 Results
=========

The table compares the two runs after repair.

============================================ ================= ================
Figure                                       Earlier scripts   New scripts
============================================ ================= ================
Tree buffers, core_clk and apb_clk           1,836 and 12      1,824 and 14
SRAM taps and leaves                         none              17 and 22
core_clk register mean, slow and fast        270.5, 163.4 ps   290.1, 175.1 ps
core_clk register spread, slow and fast      32.3, 29.4 ps     24.3, 22.3 ps
Port registers off the mean, slow and fast   13.1, 9.8 ps      15.8, 12.8 ps
SRAM pins from the register mean, slow       -4.6 to +18.9     -73.9 to -27.5
SRAM pins from the register mean, fast       -8.2 to +14.6     -45.0 to -19.9
Clip-store pins, spread, slow                17.6 ps           3.7 ps
apb_clk register mean, slow and fast         74.7, 43.7 ps     76.3, 43.9 ps
apb_clk register spread, slow and fast       1.4, 1.8 ps       1.3, 1.7 ps
Clock-pin slew at typical, worst             62.9 ps (gate)    52.2 ps (gate)
Setup WNS and TNS, slow                      -14.35, -17.4 ps  -9.39, -18.2 ps
Setup WNS, fast                              +152.2 ps         +146.8 ps
Hold WNS, slow and fast                      +25.4, +12.2 ps   +19.1, +5.3 ps
Hold buffers                                 15,399            13,856
Hold buffers in front of SRAM inputs         261 (128 pins)    3 (3 pins)
Cells after the step                         160,644           158,850
Run time of the step                         108 s, 6 threads  172 s, 4 threads
============================================ ================= ================

The mean SRAM lead is 41.0 ps at the slow corner and 27.0 ps at the fast
one. The taps can only start from the ungated tree, whose sinks near the
output queue are few, so two of its macros are clocked 70 to 74 ps ahead.
Their write and address paths have over 600 ps. The SRAM taps took 65 s
of the run time.

The tree builder reported the core tree before the SRAMs were joined:

.. code-block:: text

   [INFO CTS-0901]  Latency 290.3 - 309.3 ps, skew 19.0 ps, largest slew at a register 39.7 ps, wire 73327 um
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 245.9 ps before its last register.
   [INFO CTS-0901]  Latency 79.0 - 80.2 ps, skew 1.2 ps, largest slew at a register 24.7 ps, wire 400 um

``report_clock_skew`` pairs a register with the clock gate that it
enables, so its figure for ``core_clk`` is the gate's head start (279.1 ps
against 232.9 ps before) and says little about the registers:

.. code-block:: text

   Clock core_clk
     318.0 source latency en_pipe_q$_DFF_P_/CLK ^
     -56.7 target latency g_pipe_gate[0].u_cg_pipe.u_icg/CLK ^
      25.0 clock uncertainty
      -7.2 CRPR
   --------------
     279.1 setup skew

The unit gates sit one to four buffers below the port and are reached 60
to 190 ps after it, against 290 ps at the registers. The worst setup path
of both runs ends at such a gate's enable:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from ras_ready to u_output_queue.u_cg_main.u_icg/ENA, with slack -9.387.

The remaining hold misses within the margin are on scan shift paths (the
worst, +5.3 ps at the fast corner, ends at an ``SI`` pin in the setup
pipe), and repair warned of them (RSZ-0064).

3 Not checked
=============

- The tree was not routed, so the figures rest on placement estimates.
  The tree builder foresees up to 26 ps more skew from routing.
- The clip loop's own slack and the SRAM read paths were not reported
  apart from the whole.
- Sign-off was not run on this tree, so its clocks and slack checks are
  still to come.
- The worst setup path (-9.39 ps at a clock gate's enable) is not closed.

