=====================================
Hand-off views of route-final7
=====================================

``make handoff`` built every view from the routed database of
route-final7 (commit 25c6c8b's layout inputs) at four jobs in 9 min 15 s,
and its 44 checks passed. No view is committed; they are rebuilt under
build/handoff.

1 Views
=======

================ ============== ==================================================
File             Size           Content
================ ============== ==================================================
csu.gds          254 MB         routed layout merged with the kit's cell layouts
csu.odb          388 MB         routed database
csu.def          225 MB         routed DEF
csu.lef          0.2 MB         abstract: outline, 1,108 signal pins, VDD and VSS
                                on M9, obstructions
csu.v            24 MB          final netlist, 189,368 cells besides fill, decap
                                and taps
csu_pg.v         39 MB          final netlist with supply pins, 317,292 cells
csu.spef         230 MB         extraction of the routed layout, for every corner
                                (the kit has one set of extraction rules)
csu_func.sdc     0.5 MB         func mode, standing alone
csu_shift.sdc    0.5 MB         shift mode, standing alone
csu_ss.lib       2.7 MB         timing model, func mode, SS
csu_tt.lib       2.6 MB         timing model, func mode, TT
csu_ff.lib       2.6 MB         timing model, func mode, FF
================ ============== ==================================================

2 Checks
========

Each standalone SDC gives the committed SDC's worst slack in each timer
(the layout timer and OpenSTA, which differ from each other by up to
11 ps on shift hold, so each is compared with itself):

.. code-block:: text

   mode   corner check       flow   handoff       sta   handoff
   PASS func   ss     setup      6.448     6.448     6.881     6.881
   PASS func   ss     hold      26.344    26.344    26.281    26.281
   PASS func   ff     setup    172.573   172.573   173.105   173.105
   PASS func   ff     hold      13.836    13.836    13.835    13.835
   PASS shift  ss     setup    281.228   281.228   281.224   281.224
   PASS shift  ff     hold      13.836    13.836    15.131    15.131

The abstract, the models and the netlists:

.. code-block:: text

   PASS abstract: 1108 of 1108 signal pins on the outline
   PASS abstract: keep-out free on M1 M2 M3 M4 M5 M6 M7 (obstructed on: )
   PASS abstract: 62 mesh straps below the pin layer obstructed (bare on: )
   PASS csu_ss.lib: 272 inputs with setup and hold, setup only: presetn rst_n, none: 11 (unexplained: )
   PASS csu_ss.lib: 821 of 821 outputs with a clock-to-output arc (without: )
   PASS csu_tt.lib: clock-to-output below csu_ss.lib's at 821 of 821 outputs, 0.71 of it on average (not below: [])
   PASS csu_ff.lib: clock-to-output below csu_tt.lib's at 821 of 821 outputs, 0.78 of it on average (not below: [])
   PASS csu.v links with 189368 cells, the DEF's 189368 besides fill, decap and taps
   PASS csu_pg.v links with 317292 of the DEF's 317292 cells, 0 supply pins unwired
   handoff: 44 passed, 0 failed

The eleven inputs without a check are scan_en and scan_mode, held at 0
by case analysis in the func mode, and nine inputs that the block does not
read (apb_pprot[2:0], vtx_data[143:138]). The reset pins have a setup arc
only, since their path to the first synchronizer stage is bounded without
a hold check. Each model was written in a session with only its corner's
libraries loaded, from the func SDC without its driving cell, so no arc
carries the driving cell's delay and the fast models carry fast delays.

3 Not checked
=============

The abstract was read back and compared with the DEF; no parent layout
has been placed or routed against it, and the route into the keep-out
through the M8 and M9 holes (integration document, section Keep-out) was
not tried. The models were not used to time a parent.
