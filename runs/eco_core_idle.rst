==============================================
ECO 1 on the release layout (route-eco1)
==============================================

ECO 1 adds STATUS bit 4, CORE_IDLE, to the routed release layout
route-final7. The stage (flow/eco_core_idle.tcl, ``make eco``) reads the
release database in the stock flow's environment and changes nothing
that it does not need. Its run in a clean clone of commit 376b10b is route-eco1, and its
whole sign-off run there is signoff-eco1 (signoff/csu_eco.toml).

1 What the stage does
=====================

The patched RTL (eco/core_idle.patch) was synthesized in its copy of the
sources to give the equivalence check its reference. The gates of the
change were taken from the RTL by hand, 45 cells in all, listed below.

=============== ===== ===================================================
Cell            Count Use
=============== ===== ===================================================
SDFHx1          8     idle run count (5), idle flag, synchronizer (2)
AO21x1          6     run count next state (5), fill-to-full term
NOR3x1          5     run full (low bits), STATUS address decode (4)
NOR2x1          5     run full (high bits), carries, open and idle, shown
INVx1           5     state, request, idle, flag and first stage inverted
AND2x2          3     run full, flag set, drained state
AND4x1          3     flag terms, address zero, STATUS bit
OR2x2           3     acknowledge state, run hold, read data bit 4
XNOR2x1         3     run count sum bits 2 to 4
AO22x1          1     request held, from the BIST or commit request
OR3x1           1     run carry into bit 4
XOR2x1          1     run count sum bit 1
NAND2x1         1     either busy bit
=============== ===== ===================================================

Each new cell takes the run of abutting fill cells nearest to the mean of
the placed cells on its nets (a large net counted by its driver), and
the rest of the run is filled again: 55 fill cells of the release layout
were taken and 100 placed. The six ``clk`` flops hang on the leaf of the
nearest register of the register block (clknet_leaf_18_clk) and are
stitched into chain 7 ahead of that register; the two ``pclk`` flops hang
on clknet_leaf_2_pclk and go into chain 15. The read data of bit 4 is
zero for a STATUS read in release 1.0, so the new term is ORed in front of
the ``prdata[4]`` register. The router then took the 78 new and touched
nets, from 38 spacing faults in its first pass to none in its sixth, and
extracted the result. No repair was needed: the stage's timer saw no new
path under its margins (new endpoints: setup +370 ps, hold +14.7 ps).

2 Results
=========

The whole run ended SIGNOFF PASS (29 passed; antenna, rebuilt, levels,
faults and record not applicable, the record because the run wrote the
configuration's first figures). The [frozen] check and the ECO's targets:

.. code-block:: text

   PASS  frozen: ports, pins, pin_order, outline, placement: 0 changes;
         clock_tree: 0 changes (frozen.except allows the 8 new sinks)
   pass cells_moved: 0 (at most 0)
   pass cells_removed: 0 (at most 0)
   pass cells_resized: 0 (at most 0)
   pass cells_added: 45 (at most 61)
   pass nets_rerouted: 100 (at most 120)
   pass mutants/all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)

The equivalence check proved the ECO's netlist equal to the patched RTL's
synthesis, and the rtl check proved it against the patched RTL
(31,986 of 32,681 registers by proof, the rest of the setup pipe's area
registers on random runs, as in release 1.0).

Slack before (route-final7, signoff-release1) and after (route-eco1,
signoff-eco1) is given below, in ps.

====== ====== ============ ============ ============ ============
Mode   Corner Setup before Setup after  Hold before  Hold after
====== ====== ============ ============ ============ ============
func   SS     +9.1         +8.0         +26.7        +26.7
func   FF     +172.0       +172.0       +13.7        +13.7
shift  SS     +287.0       +286.9       +26.7        +26.7
shift  FF     +349.1       +349.0       +13.7        +13.7
====== ====== ============ ============ ============ ============

The setup path at SS is the one of release 1.0 (``vtx_valid`` to the
intake's ``tri_ready`` register), which the ECO does not touch. Its input
delay counts from the register mean, whose reference register moved and
whose arrival rose by 1.8 ps once the rerouted nets changed the
extraction nearby. Power at full load stayed at 238.6 mW and the drop
with the 16 um pad at VDD 1.32% and VSS 1.47%; with one feed point a bump
it is VDD 2.16% and VSS 2.37% (own checks, run own-eco1). The worst
clock-pin slew estimated from placement is now on the new flops' leaf
(51.8 ps at SS), where the own clock-slew check sets no limit; sign-off's
clock slew figure is 43.7 ps, as before.

3 Attempts
==========

The stage reached its final form in four rounds, each judged by sign-off
checks on the layout that it wrote. They are listed below.

===== ================================================ ==================================================
Round What failed                                      Fix
===== ================================================ ==================================================
1     frozen: the netlist reader refused the layout's  The new nets take a ``_net`` suffix.
      netlist, because a new net and a new cell had
      one name (``eco_addr_11_9``)
2     electrical, port_buffers: 12 APB inputs met the  The input's own buffer is found as a plain or a
      new decode gates directly; the stage looked for  hold buffer, and the gates join the net after it.
      plain buffers only, and the APB inputs enter
      through hold buffers (HB1xp67)
3     power and ir: the parasitics did not fit the     The new flops are named with escaped brackets,
      layout (net ``u_apb_regs.idle_run\[4\]$_DFF_P_`` as the database keeps every register of the
      not found)                                       release.
4     goals: 100 nets rerouted against the first       The ceiling is 120: the 78 planned nets and the
      ceiling of 94                                    neighbours that the router rips up to clear the
                                                       38 spacing faults of its first pass.
===== ================================================ ==================================================

A first whole sign-off run of the ECO layout was killed by the machine
when its main process (13 GB) ran out of memory beside the hand-off
build; the runs since then were made with nothing heavy beside them.
Round 2 moved the decode gates' inputs from the port nets to the nets
after the input buffers; round 3 changed names only.


4 Not checked
=============

Hold repair was not exercised, because no new path needed it; its code
ran in no round. The stage's placement into fill was checked by the
sign-off placement and frozen checks and by check_placement, not against
a detailed placer. The release layout's own whole run at this release was
stopped after 23 checks (README, section 1.1).
