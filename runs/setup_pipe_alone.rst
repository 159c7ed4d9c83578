=====================================
Setup pipe alone: synthesis at SS
=====================================

One setup pipe (``csu_setup_pipe`` with its FP32 operators) was synthesized
on its own, at full size, before any placement. The pipe takes a triangle
every third cycle and writes its packet SETUP_LATENCY = 32 cycles after the
dispatch.

1 Set-up
========

The run used the ASAP7 slow-corner NLDM libraries (SEQ, AO, INVBUF, OA and
SIMPLE) of the threshold sets named in the table below. Cells of the
``*x1p*`` and ``*xp*`` sizes and DFFHQx4 were excluded, the ICGx1 clock gate
stays as the instantiated cell, and registers keep the polarity of the RTL.
The constraints hold one clock of 833 ps on ``clk`` with zero input and
output delay, so every path from a port counts as a full cycle. The figures
are the synthesis estimate with wires, clock tree and port buffers, before
layout.

2 Results
=========

The following table gives one run per threshold set. The leakage price is
the share by which a cell of the leakier threshold counts as larger.

============== ======== ====== ===== ====== ====== ======= ======
Libraries      Leakage  Cells  Flops Clock  Area   Worst   SLVT
               price                 gates  (um2)  slack   share
============== ======== ====== ===== ====== ====== ======= ======
LVT            default  56,759 9,766 137    8,307  -112 ps 0
LVT, RVT       default  55,248 9,766 137    8,126  -239 ps 0
LVT, RVT, SLVT default  50,121 9,766 137    7,599  -234 ps 24.4%
LVT, SLVT      default  53,100 9,766 137    7,934  +4 ps   42.6%
LVT, SLVT      0.15     53,604 9,766 137    7,983  +3 ps   23.8%
============== ======== ====== ===== ====== ====== ======= ======

The last run is the reference: it meets 833 ps with 23.8% SLVT cells and
43,701 combinational cells. Its largest cell groups are these (count, area,
cell)::

     9393     2738.999   DFFHQNx1_ASAP7_75t_L
     6907      302.112   INVx1_ASAP7_75t_L
     3718      433.668   AO32x1_ASAP7_75t_L
     3410      696.049   FAx1_ASAP7_75t_SL
     2254      460.086   FAx1_ASAP7_75t_L
     1975       86.387   INVx1_ASAP7_75t_SL

The latest paths are the first stage of the FP32 multipliers, where an
operand comes through a select (plane lanes, edge products) or fans out to
several multipliers (1/w to five, 1/area to three).

A build that keeps the module borders puts about half of the pipe in the 16
FP32 multipliers, a seventh in the nine adders, a twelfth in the two
reciprocals and most of the rest in registers that hold a triangle's values
until its packet leaves.

3 Cause and fix
===============

The first full build had far more cells than the final one. The following
table compares the two in LVT alone.

=========== ======== ====== ====== ========
Build       Latency  Cells  Flops  Worst
                                   slack
=========== ======== ====== ====== ========
First       34       64,839 10,818 -92 ps
Final       32       56,759 9,766  -112 ps
=========== ======== ====== ====== ========

Two changes brought the count down.

* The register chains that keep a triangle's values store the complement in
  every other stage. The library has flip-flops with an inverted output
  only, and a chain of plain copies needed one inverter per bit and stage.
  This removed about 5,700 cells, nearly all of them inverters.
* The area reciprocal, used once per triangle, runs each of two digit
  stages for three cycles, and the FP32 to integer and integer to FP32
  conversions take one cycle each. Together this removed about 1,050
  registers and two cycles of latency (34 to 32).

With SLVT cells at the default leakage price, 42.6% of the cells became
SLVT. A price of 0.15 leaves 23.8% and costs 500 cells.

4 Open points
=============

* The pipe is 53,600 cells against a budget of 25,000 to 35,000. To take a
  triangle every third cycle it needs 16 FP32 multipliers, 9 adders and 2
  reciprocals, which come to about 40,000 cells with their own pipeline
  registers when synthesized one by one. Another 5,900 registers hold a
  triangle's values for up to 32 cycles.
* Both sets with RVT cells missed the clock by more than 230 ps, far more
  than LVT alone. In these runs the synthesis stopped aiming at the clock
  early. The cause was not found.
* Hold, placement, equivalence and power were not checked.
