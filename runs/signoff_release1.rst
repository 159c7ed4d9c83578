==============================================
Release run (signoff-release1)
==============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
1d7e1c1 on 24 December 2026. Its build folder held a copy of a clean
build of the same layout inputs (route-final7), so the flow did not run
again. The whole sign-off run took 7,257 s at three jobs, with the release
bars applied (an open item fails) and the record check judged against
runs/signoff.csv. Its report, line by line:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  crossings    6 of 6 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 695 s
   PASS  lvs          7 of 7 items passed, 1119 s
   PASS  coverage     3 of 3 items passed, 2146 s
   PASS  parasitics   3 of 3 items passed, 2158 s
   PASS  electrical   13 of 13 items passed, 2158 s
   PASS  slack        36 of 36 items passed, 2167 s
   PASS  corners      11 of 11 items passed, 2170 s
   PASS  power        4 of 4 items passed, 2389 s
   PASS  bench        16 of 16 items passed, 2403 s
   PASS  macros       19 of 19 items passed, 3098 s
   PASS  ir           2 of 2 items passed, 3306 s
   PASS  rtl          7 of 7 items passed, 3635 s
   PASS  routing      6 of 6 items passed, 4383 s
   PASS  gatesim      24 of 24 items passed, 5811 s
   PASS  exceptions   3 of 3 items passed, 6443 s
   PASS  constrained  19 of 19 items passed, 6444 s
   PASS  clocks       16 of 16 items passed, 6444 s
   PASS  sdc          21 of 21 items passed, 6445 s
   PASS  drc          3 of 3 items passed, 7008 s
   PASS  mutants      2 of 2 items passed, 7257 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 32 figures with runs/signoff.csv, all within
2% (a slack: 2% of the period); the cell area and power there had been
renewed on route-final6 (run record-final6).

1 Figures
=========

============================== ==================================
Figure                         Value
============================== ==================================
setup slack, func SS / FF      +9.1 ps / +172.0 ps
hold slack, func SS / FF       +26.7 ps / +13.7 ps
setup slack, shift SS / FF     +287.0 ps / +349.1 ps
hold slack, shift SS / FF      +26.7 ps / +13.7 ps
port-register skew             14.8 ps (limit 41.7 ps)
core_clk mean arrival SS / FF  380.1 ps / 226.6 ps
apb_clk mean arrival SS / FF   84.7 ps / 50.2 ps
clock-pin slew, TT             43.7 ps (limit 60 ps)
power at full load, TT         238.6 mW (159.8 mW SRAMs)
drop, 16 um pad                VDD 1.32%, VSS 1.47% (limit 2.4%)
coverage, lines / branches     99.5% / 98.9%
mutants, all / control         96.7% / 90%
synthesized cells              145,834 (PIPES = 1)
placed cells                   189,346; utilization 78.0%
wire length                    1,260,442 um, none on M8 or M9
DRC judged / router            0 / 0 (131 of 651 windows)
clip cycles per vertex         1.88 (clipall run)
unclipped rate, three pipes    1,000 per kcycle
unclipped latency              48 cycles
============================== ==================================

The three mutant survivors are those of runs/mutants.rst (the
classifier's z test, the engine's discard flag, the intake gate's enable
held on); the bars allow them.

2 Own checks
============

The own checks ran after the whole run, on route-final7 and its final
netlist. Every one passed except the idle check on the final netlist,
which could not find the seven unit clock gates: it watched only the
ICGx1 cell that the RTL instantiates, and the layout had resized the gates
(ICGx5 and others). That was a fault of the check, not of the design;
commit 6ced91b watches every ICG cell on a netlist and adds a failing case
there. ``make own-checks`` at 6ced91b, on the same layout, then ran every
own check again (section 3). The whole run's inputs are the same at both
commits.

.. code-block:: text

   X CHECK PASS: 637 core and 104 APB samples, all known      (RTL and final netlist)
   VT SHARE PASS: SLVT is 28.0% of standard cells, ceiling 32.0%
   SCAN SHIFT PASS: 16 chains                                 (final netlist, 2,415 cycles)
   bench on the netlist (+test=bist): PASS
   bench on the netlist (+test=bist +sram_fault=g_pcache[1].g_half[0],g_clipstore[2],g_desc[1],g_pktq[1].g_part[2]): PASS
   core_clk_from_mean_ps        24.9   at most 30   PASS
   apb_clk_from_mean_ps          1.0   at most 30   PASS
   SRAM clock leads             31.9 to 52.4 ps, 40 +- 20, all PASS

3 Own checks at 6ced91b
=======================

``make own-checks`` at 6ced91b, from a clean clone whose build folder
held the same layout, took 65 min and passed every own check:

.. code-block:: text

   === check-x              X CHECK PASS: 637 core and 104 APB samples, all known (RTL, final netlist)
   === check-idle-sram      IDLE SRAM PASS: 22 macros, 44 enable pins, 7 unit clock gates, 4 windows,
                            16000 idle cycles (RTL, final netlist); forced intake gate enable refused
   === check-slvt           VT SHARE PASS: SLVT is 28.0% of standard cells, ceiling 32.0%
   === check-scan           SCAN SHIFT PASS: 16 chains
   === check-bist-netlist   clean BIST and a fault in one macro of each type: PASS; unknown macro refused
   === check-clock-slew     no clock-path slew limit in the SDC: nothing to judge
   === clock-report         core_clk registers within 24.9 ps of the mean; SRAM leads 31.9 to 52.4 ps
   === power-ratios         POWER RATIOS PASS: partial 43.0% (limit 45.0%), idle 3.7% (limit 15.0%)
   === check-fixtures       every failing case fails as it must

The power runs, at TT on route-final7 with each workload's own window:

.. code-block:: text

   run      workload         window ns   total mW   macro mW   cells mW  of full   limit  verdict
   full     test=workload       5440.3    238.603    159.772     78.831   100.0%       -  -
   partial  test=partial        4469.0    193.237    159.354     33.884    43.0%   45.0%  PASS
   idle     test=idle           3332.0    162.177    159.256      2.921     3.7%   15.0%  PASS

The drop per rail at full load with the 16 um pad is from the whole run
(VDD 1.32%, 9.24 mV; VSS 1.47%, 10.3 mV, both worst in the clip store).
With one feed point a bump, ``make ir-one-point`` on route-final6 gave
VDD 2.16% and VSS 2.37% at 238.6 mW (run one-point-final6).
