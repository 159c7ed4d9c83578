=========================================================
Release 1.1 under the release bars (signoff-eco1-release)
=========================================================

Release 1.1's first whole run (signoff-eco1) recorded the ECO
configuration's figures with ``--record``, so its record check was not
judged and the release bars were not applied. The run below applied
them: ``make signoff-run-eco ECO_SIGNOFF_FLAGS=--release`` in a clean
clone of commit 59b7d5f, whose build was made from scratch in the clone
(release 1.0's flow, the ECO stage and the patched synthesis). It
started at 10:02 and ended at 11:53 on 2026-12-25, after 1 h 51 min at
four jobs. A first start of the same run was stopped after nine checks,
because the clone's parent folder held no copy of the locked files and
its lock check would have read not applicable; the run below found
them and compared them.

1 Verdict
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 704 s
   PASS  drc          3 of 3 items passed, 6327 s
   PASS  mutants      2 of 2 items passed, 6502 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS csu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed. The record check compared the run's main figures
with the 30 rows that signoff-eco1 wrote to runs/signoff.csv, and all
32 items lay within its 2% (2% of the period for slacks). Not
applicable: antenna (the kit has no antenna rules), rebuilt (no
rebuilt view is listed), levels (no hardened block) and faults (none
listed).

2 Figures
=========

The run's figures equal those of signoff-eco1, as the table below shows.

======================== ================== ==================
Figure                   signoff-eco1       this run
======================== ================== ==================
setup slack, func SS     +8.0 ps            +8.0 ps
hold slack, func FF      +13.7 ps           +13.7 ps
setup slack, shift SS    +286.9 ps          +286.9 ps
power                    238.6 mW           238.6 mW
drop, worst rail         1.47%              1.47%
cell area                27,878.6 um2       27,878.6 um2
wire length              1,261,398 um       1,261,398 um
coverage, lines/branches 99.5% / 98.9%      99.5% / 98.9%
mutants, sign-off draw   100% / 90%         100% / 90%
frozen: cells added      45                 45
frozen: nets rerouted    100                100
======================== ================== ==================

3 Not covered
=============

The run judged the layout that a clean clone of 59b7d5f builds, which has
the same DEF as route-eco1 (SHA-256 ``9891ff0e...``). The own checks of
release 1.1 were not run again at this release run; they passed on the
same layout in run own-eco1.
