==============================================
Whole sign-off run after the closure (signoff-final6)
==============================================

The whole sign-off run of signoff/csu.toml ran with ``--record`` on
layout route-final5, built from the inputs of commit c2815d8, at three
jobs in 7,048 s. It ended as below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2723 s
   PASS  ir           2 of 2 items passed, 3196 s
   PASS  routing      6 of 6 items passed, 5864 s
   PASS  gatesim      24 of 24 items passed, 5927 s
   PASS  drc          3 of 3 items passed, 6778 s
   PASS  mutants      2 of 2 items passed, 7048 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are given below.

============================== ==========================
Figure                         Value
============================== ==========================
setup slack, func SS           +17.7 ps
hold slack, func SS and FF     +27.5 ps, +13.1 ps
setup slack, shift SS          +322.3 ps
power at full load             239.8 mW (80.0 mW cells)
drop, worst rail, 16 um pad    1.48%
port-register skew             15.8 ps
coverage, lines and branches   99.5%, 98.9%
mutants, all and control       96.7%, 90%
synthesized cells              145,834
DRC judged, router             0, 0
============================== ==========================

The project's own checks ran on the same layout beside it and passed: X
after reset (RTL and netlist), idle SRAM and unit clock-gate enables in
four windows (RTL and netlist), SLVT 27.2%, scan shift through all 16
chains, clock report, and the power ratios (run power-final6: partial
42.1%, idle 3.7% of the full-load standard-cell power of 80.0 mW).

``make signoff`` from a clean checkout, which would judge the record
check against this file, was not run.

Later finding: route-final5 is not the layout that the committed files
build. The stock flow remade its placement by date, and the placement
lost the placement-stage timing repair (runs/route_final6.rst). Every figure above
is of that layout; the clean build is route-final6, and the release
figures come from a run on the release layout. The DRC check covered the sample of
windows that the command draws; the rest of the die was not checked.
