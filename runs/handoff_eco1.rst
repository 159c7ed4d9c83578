=====================================
Hand-off views of route-eco1
=====================================

``make handoff-eco`` built every view from the routed database of
route-eco1, the release 1.1 layout (release 1.0's route-final7 with ECO 1),
in a clean clone of commit 376b10b at three jobs in 8 min 20 s, and its
44 checks passed (run handoff-eco1). An earlier build on the layout
before the ECO's flop names were escaped gave the same figures. No view
is committed; they are rebuilt under build/handoff_eco.

1 Views
=======

The views differ from those of release 1.0 (runs/handoff_final7.rst) only
by the 45 cells of the change and 100 fill cells placed again. Their
sizes are given below.

================ ============== ==================================================
File             Size           Content
================ ============== ==================================================
csu.gds          254 MB         routed layout merged with the kit's cell layouts
csu.odb          388 MB         routed database
csu.def          225 MB         routed DEF
csu.lef          0.2 MB         abstract: outline, 1,108 signal pins, VDD and VSS
                                on M9, obstructions
csu.v            24 MB          final netlist, 189,413 cells besides fill, decap
                                and taps
csu_pg.v         39 MB          final netlist with supply pins, 317,371 cells
csu.spef         230 MB         extraction of the routed layout, for every corner
csu_func.sdc     0.5 MB         func mode, standing alone
csu_shift.sdc    0.5 MB         shift mode, standing alone
csu_ss.lib       2.7 MB         timing model, func mode, SS
csu_tt.lib       2.6 MB         timing model, func mode, TT
csu_ff.lib       2.6 MB         timing model, func mode, FF
================ ============== ==================================================

2 Checks
========

Each standalone SDC gives the committed SDC's worst slack in each timer:

.. code-block:: text

   mode   corner check       flow   handoff       sta   handoff
   PASS func   ss     setup      6.443     6.443     6.876     6.876
   PASS func   ss     hold      26.340    26.340    26.277    26.277
   PASS func   ff     setup    172.573   172.573   173.105   173.105
   PASS func   ff     hold      13.836    13.836    13.835    13.835
   PASS shift  ss     setup    281.108   281.108   281.105   281.105
   PASS shift  ff     hold      13.836    13.836    14.692    14.692

The abstract, the models and the netlists:

.. code-block:: text

   PASS abstract: 1110 pins for 1110 ports (differing: )
   PASS abstract: 1108 of 1108 signal pins on the outline
   PASS abstract: keep-out free on M1 M2 M3 M4 M5 M6 M7 (obstructed on: )
   PASS csu_ss.lib: 821 of 821 outputs with a clock-to-output arc (without: )
   PASS csu_tt.lib: clock-to-output below csu_ss.lib's at 821 of 821 outputs, 0.71 of it on average (not below: [])
   PASS csu_ff.lib: clock-to-output below csu_tt.lib's at 821 of 821 outputs, 0.78 of it on average (not below: [])
   PASS csu_pg.v links with 317371 of the DEF's 317371 cells, 0 supply pins unwired
   handoff: 44 passed, 0 failed

The pins, the abstract's checks and the models' arcs are those of
release 1.0, and every slack above is within 0.5 ps of release 1.0's
(func setup at SS 6.443 against 6.448 ps in the flow's timer; shift hold
at FF 14.692 against 15.131 ps in OpenSTA).

3 Not checked
=============

As for release 1.0, no parent layout has been placed or routed against
the abstract, the route into the keep-out was not tried, and the models
were not used to time a parent.
