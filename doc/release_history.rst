===========================
Ganzhou-CSU release history
===========================

Ganzhou-CSU is hardened as one flat level, ``csu``, in ASAP7 for 1.2 GHz
at the SS corner. Three releases are signed off, and releases 1.3 and 1.4
are not. Each later release keeps the earlier ones, and ``make signoff
RELEASE=`` signs any of them off again. The releases are listed below
with the change that each one made.

======= ========================================================== ============
Release Change                                                     Layout
======= ========================================================== ============
1.4     vertex queue kept through a core reset and output pool at  route-mend2
        one packet a cycle; not signed off (total-power goal
        missed)
1.3     clock gates inferred by synthesis and a leaner tree; not   route-gate1
        signed off (total-power goal missed)
1.2     release 1.1's RTL laid out again for less power on less    route-rel14
        area
1.1     ECO 1, STATUS bit 4 (CORE_IDLE), on the routed layout of   route-eco1
        release 1.0
1.0     first release                                              route-final7
======= ========================================================== ============

1 Release 1.3
=============

1.1 Changes and release run
---------------------------

Release 1.3 lays out release 1.1's RTL a third time, with clock gates
that synthesis infers from register enables and a leaner clock tree
(runs/clock_power_release13.rst). Its whole sign-off run with the release
bars is signoff-gate1, from ``make signoff`` in a clean clone of 5e996a9
with the build of a clean clone of bf6dc5c. It ended SIGNOFF FAIL on one
check, the total-power goal (223.06 mW against 218.6 mW), with 29 checks
passed and its record judged 32 of 32. The own checks of the same
``make signoff`` passed but the power ratios, on the full-load target.
Release 1.3 is therefore not signed off. It draws 8.7% less
standard-cell power than release 1.2 at full load, where the target asked
15%, and meets every other target. Release 1.4 mends two faults of its
RTL (section 1.2).

The targets are listed below against release 1.3 (signoff-gate1 and its
own checks, record-gate1) and release 1.2 (signoff-rel14, own-rel14,
breakdown-rel14). Every timing and power figure rests on the SRAMs'
typical-only views and is an estimate there.

============================ ========================== ============================ =========================
Target                       Specification              Release 1.3                  Release 1.2
============================ ========================== ============================ =========================
standard-cell area           at most 24,657 um2 (goal)  24,419 um2, goal passes      24,657 um2
standard-cell power, full    at most 58.9 mW            63.3 mW (-8.7%), missed      69.3 mW
load                                                    (power-ratio check fails)
total power, full load       at most 218.6 mW (goal)    223.06 mW, goal fails        229.0 mW
register / clock network     reported                   23.7 / 14.7 mW               27.6 / 15.6 mW
power, full load
clock insertion (mean, SS)   reported                   306.4 ps, 2,095 buffers      333.0 ps, 2,046 buffers
                                                        and 359 gates, 8 levels      and 281 gates, 11 levels
hold buffers                 at most 7,000              1,633                        1,593
core clock, func, setup      833.33 ps at SS            +11.2 ps SS, +183.3 ps FF    +12.9 ps SS, +186.3 ps FF
hold, func                   >= 0 with 8 ps uncertainty +15.0 ps SS, +1.5 ps FF      +9.3 ps SS, +2.0 ps FF
scan shift clock, both ports 10 ns                      setup +315.1 ps SS, hold     setup +342.3 ps SS, hold
                                                        +1.5 ps FF                   +2.0 ps FF
port budgets, func           vtx/tri 350 ps, ras 400    met (sign-off slack and      met
                             ps, APB 2.5 ns             output checks)
electrical limits            slew 0.32 ns, capacitance, met: worst slew 0.287 ns     met: 0.291 ns
                             a buffer at each port      at SS; every port buffered
clock tree                   registers within 30 ps of  21.6 ps; SRAM pins 30.1      25.5 ps; SRAM pins 31.7
                             the mean; SRAMs 40 +- 20   to 50.8 ps ahead             to 51.2 ps ahead
                             ps ahead
static drop at full load     <= 2.4% per rail           pad: VDD 1.30%, VSS 1.44%;   pad: 1.31%, 1.45%; one
                                                        one point a bump: VDD        point: 2.13%, 2.32%
                                                        2.09%, VSS 2.29%
partial load, standard cells <= 45% of full load        43.8% (27.7 mW)              43.1% (29.8 mW)
idle power, standard cells   <= 15% of full load        4.1% (2.6 mW)                3.9% (2.7 mW)
no SRAM enabled when idle    none                       none, and no unit gate open  none
                                                        (RTL and final netlist)
SLVT share                   <= 32% of cells            24.1%                        23.5%
scan chains                  16, each shifts            16 pass on the final netlist 16 pass
memory BIST                  every macro, fail register clean pass and a fault in    the same
                             per macro                  each of four macro types
X after reset                no control output unknown  none, RTL and final netlist  none
coverage                     90% lines and branches     99.5% and 98.9%              99.5% and 98.9%
mutants                      85% and 70%                100.0% and 90%               100.0% and 90%
DRC and LVS                  no violation; pins and     0 judged, 0 router; LVS      the same
                             nets                       passes
abstract                     outline, ports, pins and   unchanged: frozen check 0    unchanged
                             pin order of release 1.1   changes; LEF equal to 1.1's
============================ ========================== ============================ =========================

1.2 Faults found later
----------------------

Two faults of the RTL that releases 1.0 to 1.3 share were
found after release 1.3 and are mended in release 1.4
(runs/reset_latency_release14.rst). A core reset could lose vertex writes
that waited in the intake behind a triangle held up by a stalled
rasterizer, however long before the reset they were accepted. At three
and four pipes a one-edge rasterizer stall could make triangles loaded
after it take up to 75 cycles, where the bound is 48. Release 1.3 was
also built again from its commit in the session of release 1.4 and gave
a different DEF, from a different synthesized netlist, while releases
1.0 to 1.2 rebuilt exactly (runs/reset_latency_release14.rst, section 4).

2 Release 1.2
=============

2.1 Changes
-----------

Release 1.2 is a second implementation of release 1.1's RTL that draws
less power on less area. The RTL is release 1.1's (rtl/ with
eco/core_idle.patch), and so are the floorplan, pins, SRAM placement,
supply grid and clock-tree settings. Four steps differ, each taken from a
figure of the breakdown of release 1.1 (runs/breakdown_release11.rst):

* The scan chains are reordered by clock leaf after the tree.
* Hold repair runs with smaller margins and mends only the ends that miss
  them.
* The weak ``xp`` cells are free in synthesis and layout.
* Cells with slack to spare move to a slower threshold voltage on the
  routed layout.

On the routed layout the flow then puts back a lost port buffer, clears
router violations that its own rounds leave, brings late clock leaves
forward and takes back swaps that break the slew limit. The settings are
flow/recovery/config.mk, the hooks flow/recovery and
tools/hold_policy.tcl and tools/port_policy.tcl, and the record of each
step is runs/recovery_release12.rst. Release 1.0 and 1.1 are built as
before, and ``make`` rebuilds route-final7 and route-eco1 with the same
DEF checksums (section 2.5).

2.2 Release run
---------------

The release run of release 1.2 is signoff-rel14, ``make signoff`` in a
clean clone of commit 3a2eac2, whose build folder held a copy of the
release 1.0 and ECO builds and which built route-rel14 itself in
8 minutes. The whole run with the release bars took 1 h 16 min and
ended with the line below, so release 1.2 is signed off.

.. code-block:: text

   SIGNOFF PASS csu_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check judged route-rel14 against the rows of record-rel12 and
record-size (32 of 32 within 2%). Every own check passed on route-rel14
(own-rel14, section 2.5). The first release run, signoff-rel12 on
route-rel13, had failed on slew and on the port buffer of ``ras_ready``,
and the clock report of route-rel13 had failed too
(runs/recovery_release12.rst, sections 7 and 8).

2.3 Targets
-----------

The targets are listed below against release 1.2 and release 1.1. The
release 1.2 figures come from signoff-rel14 and the own checks on
route-rel14 (own-rel14), and the release 1.1 figures from signoff-eco1,
its own checks (own-eco1) and the breakdown (breakdown-eco1). Every
timing and power figure rests on the SRAMs' typical-only views and is an
estimate there.

============================ ========================== ================================== ==================================
Target                       Specification              Release 1.2                        Release 1.1
============================ ========================== ================================== ==================================
standard-cell area           at most 25,090 um2 (goal)  24,657 um2 (-11.6%), goal passes   27,879 um2
standard-cell power, full    at most 70.9 mW            69.3 mW (-12.1%), power-ratio      78.8 mW
load                                                    check
total power, full load       at most 230.7 mW (goal)    229.0 mW, goal passes              238.6 mW
hold buffers                 at most 7,000              1,593 (hold-buffer check)          28,510
core clock, func, setup      833.33 ps at SS            +12.9 ps SS, +186.3 ps FF          +8.0 ps SS, +172.0 ps FF
hold, func                   >= 0 with 8 ps uncertainty +9.3 ps SS, +2.0 ps FF             +26.7 ps SS, +13.7 ps FF
scan shift clock, both ports 10 ns                      setup +342.3 ps SS, hold +2.0 ps   setup +286.9 ps SS, hold +13.7 ps
                                                        FF                                 FF
port budgets, func           vtx/tri 350 ps, ras 400    met (sign-off slack and output     met; port registers within 14.8 ps
                             ps, APB 2.5 ns             checks)                            of their mean
electrical limits            slew 0.32 ns, capacitance, met: worst slew 0.291 ns at SS;    met
                             a buffer at each port      every port buffered
clock tree                   registers within 30 ps of  25.5 ps; SRAM pins 31.7 to 51.2 ps 24.9 ps; SRAM pins 31.9 to 52.4 ps
                             the mean; SRAMs 40 +- 20   ahead                              ahead
                             ps ahead
static drop at full load     <= 2.4% per rail           pad: VDD 1.31%, VSS 1.45%; one     pad: VDD 1.32%, VSS 1.47%; one
                                                        point a bump: VDD 2.13%, VSS 2.32% point a bump: VDD 2.16%, VSS 2.37%
idle power, standard cells   <= 15% of full load        3.9% (2.7 of 69.3 mW)              3.7% (2.9 of 78.8 mW)
partial load, standard cells <= 45% of full load        43.1% (29.8 of 69.3 mW)            43.0% (33.9 of 78.8 mW)
no SRAM enabled when idle    none                       none, and no unit gate open (RTL   none, and no unit gate open (RTL
                                                        and final netlist)                 and final netlist)
SLVT share                   <= 32% of cells            23.5%                              28.0%
scan chains                  16, each shifts            16 pass on the final netlist (new  16 pass on the final netlist
                                                        order)
memory BIST                  every macro, fail register clean pass and a fault in each of  clean pass and a fault in each of
                             per macro                  the four macro types               the four macro types
X after reset                no control output unknown  none, RTL and final netlist        none, RTL and final netlist
coverage                     90% lines and branches     99.5% and 98.9%                    99.5% and 98.9%
mutants                      85% and 70%                100.0% and 90%                     100.0% and 90%
DRC and LVS                  no violation; pins and     0 judged, 0 router; LVS passes     0 judged, 0 router; LVS passes
                             nets
abstract                     outline, ports, pins and   unchanged: frozen check 0 changes; -
                             pin order of release 1.1   LEF equal to release 1.1's
============================ ========================== ================================== ==================================

2.4 Runs
--------

The runs of release 1.2 are listed below (runs/runs.csv).

==================== =========================================================
Run                  What ran
==================== =========================================================
breakdown-eco1       power, cells, hold buffers and clock trees of release 1.1
                     (runs/breakdown_release11.rst)
route-rec1 to rec4   the steps of release 1.2, one at a time
                     (runs/recovery_release12.rst)
route-rel12          the release 1.2 flow of 9135402 in a clean clone; its
                     pins stood elsewhere than release 1.1's
record-rel12         ``--only ... --record`` on route-rel12: the 29 figures of
                     the configuration, written to runs/signoff.csv
route-rel13          the flow of 97a73d7 in a clean clone, with release 1.1's
                     pins
signoff-rel12        ``make signoff`` on route-rel13 at e8ae969: FAIL
                     (electrical and record); the clock report failed
rel14-t1 to t7       trial builds of the routed-layout fixes
                     (runs/recovery_release12.rst, section 8)
route-rel14          the release 1.2 layout, built by ``make signoff`` in a
                     clean clone of 3a2eac2
signoff-rel14        that ``make signoff``: the whole run with the release
                     bars, then the own checks
own-rel14            every own check on route-rel14 (the same DEF in the tree
                     of rel14-t7), run beside the release run
handoff-rel14        ``make handoff``: 44 checks passed in 5 min 57 s, the LEF
                     abstract equal to release 1.1's
ci14                 ``.ci/run`` from a clean clone of 3a2eac2: 10 of 10 steps
                     passed in 15 min 47 s
signoff-eco1-release release 1.1's whole run with the release bars
==================== =========================================================

2.5 Notes on the figures
------------------------

``make`` still rebuilds the earlier releases exactly. The clean build of
commit 9135402 gave route-final7 and route-eco1 DEFs with the same
SHA-256 as a clean build of 59b7d5f (``3e972511...`` and
``9891ff0e...``). The release 1.2 flow repeats too, since the trial build
rel14-t7, the layout of ``make signoff`` (route-rel14) and CI run ci14
gave the same DEF (``1423f1df...``).

The recovery targets were set against release 1.1's figures, which are
27,879 um2 of standard cells and taps, 78.8 mW of standard-cell power at
full load and 238.6 mW in all. Release 1.1 had 28,510 hold buffers on its
routed layout (breakdown-eco1). The 13,856 of an earlier record were
counted after a trial of the clock-tree step, not on a routed layout.

The own checks of release 1.2 ran on route-rel14 beside its release run
(own-rel14, in the tree of the trial build rel14-t7, whose DEF is
route-rel14's, with the same checks and limits as ``make signoff``, in
68 minutes). These passed: X after reset, idle SRAM enables and unit
gates (RTL and netlist), SLVT (23.5%), scan shift of all 16 chains, BIST
on the netlist (clean and the four-macro fault), clock slew, the clock
report (25.5 ps, SRAM pins 31.7 to 51.2 ps ahead), the power ratios
(69.3 mW, partial 43.1%, idle 3.9%), the failing cases, the one-point
drop (VDD 2.13%, VSS 2.32%) and the hold-buffer ceiling (1,593). The own
checks of ``make signoff`` itself (signoff-rel14) ran after the whole
run, from 18:31 to 19:41, and all passed with the same figures, so
``make signoff`` ended without error after 2 h 35 min in all.

The time and memory of ``make signoff`` for each release, measured in
the runs named, are listed below. The build is made once, in about ten
minutes for release 1.2 (route-rel14: 8 minutes at four threads) and
fifteen for release 1.0 and the ECO. The whole runs use four jobs, and
their main process grows to about 16.5 GB, with up to 34 GB in use on
the machine while the routing check and the timing sessions run
together, so two whole runs do not fit side by side.

======= ======================= ================================== =====================
Release Whole run               Own checks                         Runs
======= ======================= ================================== =====================
1.2     1 h 16 min              70 min after the whole run, 68     signoff-rel14,
                                min beside it                      own-rel14
1.1     1 h 51 min              about 1 h                          signoff-eco1-release,
                                                                   own-eco1
1.0     2 h 1 min (three jobs)  65 min                             signoff-release1
======= ======================= ================================== =====================

2.6 Layout picture
------------------

The layout picture of the README (doc/layout.png) shows route-rel14. It
is drawn by ``make picture
PICTURE_DEF=build/flow/results/asap7/csu/recovery/6_final.def``, with
the standard cells coloured by unit as listed below. Clock buffers and
cells of no unit are grey. Synthesis keeps the unit in register names
only, so every other cell takes the unit of the registers nearest to it
through small nets.

======================================================== ======
Unit                                                     Colour
======================================================== ======
intake                                                   blue
classifier                                               orange
clip engine                                              green
reorder                                                  red
setup pipe                                               purple
output queue                                             pink
APB registers, BIST, reset synchronizers and clock gates cyan
======================================================== ======

The SRAMs are the light grey boxes, with the position cache at the west
edge, the clip store in the centre south, the descriptor macros in the
centre north and the packet pool at the east edge. The black square is
the keep-out for the thermal sensor.

2.7 Open items
--------------

signoff/pending held no row at release 1.2. What was not run or stays
weak is listed below.

* Release 1.0's layout was not given a whole sign-off run at release 1.1
  or 1.2. Its last whole run, at 93b8334, was stopped after 23 passed
  checks for memory, so its drc, routing, mutants, gatesim, goals and
  record checks were not rerun after the testbench gained the farplane
  case (section 3.4). ``make signoff RELEASE=1.0`` runs it.
* The registers and their clock network draw most of the standard-cell
  power that release 1.2 keeps (27.3 and 19.1 of 78.8 mW in release
  1.1). Every register takes the clock in every cycle, since synthesis
  keeps each enable as a multiplexer in front of the flop (16,592 of
  them). Clock gating of those enables by synthesis was not tried,
  because it changes every clock path, the scan and clock-tree checks and
  the equivalence setup. It is the largest power step left
  (runs/breakdown_release11.rst, section 7).
* The record of release 1.2 was written on route-rel12, whose pins were
  not yet release 1.1's, and was not written again on route-rel14. The
  release run judged route-rel14 against it (32 of 32 within 2%).
* Hold at FF is +2.0 ps on route-rel14 (sign-off), with the routed-layout
  hold margin of 3 ps in the flow's timer, against +13.7 ps in release
  1.1. Flat timing of the block inside a parent was not run, and such
  timing can read hold inside a block a few ps worse than the block
  alone, which +2.0 ps would not cover.
* The routed-layout clock step of release 1.2 was worked out on one
  placement (seven trial builds). Its estimate leaves out the load that
  a move adds to the net above, it undoes no round, and the flow goes on
  when the registers end outside its bound, which only the clock report
  then shows (design review, section 6). Its split leaves add 3 clock
  buffers to the tree.
* The port step of the routed layout looks at input ports only, and the
  layout tool's port setting did not keep the buffer behind ``ras_ready``
  through the timed global placement, so the step puts one back.
* The threshold swaps' take-back leaves up to a few picoseconds that it
  does not explain (runs/recovery_release12.rst, section 5), so a step
  may end 1 ps under its floor.
* Setup at SS is +8.0 ps on route-eco1 against +9.1 ps on route-final7,
  on a path (vtx_valid to the intake's tri_ready register) that the ECO
  does not touch. Its input delay counts from the register mean, which
  moved by 1.8 ps when the ECO's wires changed the extraction nearby.
* Two mutants of the sign-off draw survive the top-level testbench on the
  release RTL, and both are equivalent at the ports: the clip engine's
  discard flag held at 0 on a mux input that is read only when it is 0,
  and the intake clock-gate enable held on, which only the idle check
  catches (runs/mutants.rst, sections 4 and 5). The classifier's zero
  test of z bits 7:0, which sign-off mutates in vertex position 0 only, is
  now caught by the farplane part of the clipall run.
* Four mutants of the CORE_IDLE logic change nothing at the ports and were
  argued equivalent, not proved (runs/core_idle_tests.rst). The mutant
  table was made with the three CORE_IDLE parts as runs of their own,
  and the sign-off list runs them inside the idle, commit and random runs.
* CORE_IDLE was not simulated under scan or after a scan pattern, at
  other than the nominal clocks, or with a synchronizer that resolves a
  ``pclk`` edge late. The time from a stream that ends in triangles
  without packets to CORE_IDLE 1 has no stated bound.
* The drop at the specification's 3 mW per SRAM is an estimate from the
  measured drop, not a run (section 3.5).
* The rate at three pipes is from simulation of the RTL, and there is no
  layout with three pipes.
* The top-level testbench may not look inside the block, so its clip
  figure is measured at the ports. The engine's own figure is the unit
  test's.
* The route from the parent into the keep-out (integration notes,
  section Keep-out) was read from the abstract and the kit's rules, and
  no parent layout or DRC run has tried it. No parent has been timed with
  the Liberty models.
* DRC ran on the windows that the command draws (131 of 651), and the
  rest of the die was not checked.

3 Release 1.1
=============

3.1 Changes
-----------

Release 1.1 is release 1.0 with ECO 1, which adds STATUS bit 4,
CORE_IDLE. The bit reads 1 when the core holds no work, its ports are
open and no commit or BIST runs, so that a power manager can stop ``clk``
without a commit (interface document, section 4.5). The frozen design's
RTL and scripts are those of release 1.0, and ``make`` rebuilds its
database exactly. The change is a patch (eco/core_idle.patch, RTL and
testbench) that make applies to a copy of the sources, and the ECO itself
is a scripted stage on the routed release database
(flow/eco_core_idle.tcl). It places 45 cells (8 scan flops, 37 gates)
into fill beside the logic they join, puts the flops on existing leaves
of the clock tree and in existing scan chains, and routes only the new
and touched nets. No cell of the release layout moved, went or changed
size. Layout route-eco1 is the result.

3.2 Release run
---------------

The release 1.1 run is the ECO's whole sign-off run signoff-eco1, made
by ``make signoff-run-eco ECO_SIGNOFF_FLAGS=--record`` (the ECO part of
``make signoff``) in a clean clone of commit 376b10b, whose build folder
held a copy of the clean build of release 1.0 (route-final7). The clone
built the ECO itself. The run ended with the line below.

.. code-block:: text

   SIGNOFF PASS csu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It was the first run of its configuration and wrote the ECO's figures to
runs/signoff.csv, so its record check was not judged, and the release
bars, which judge the record, were not applied to it. Every own check
passed on route-eco1 in the same clone (run own-eco1). The commits after
376b10b change only documents, run records, CI and the order of the runs
in ``make signoff``. The whole run of release 1.1 with the release bars,
signoff-eco1-release at 59b7d5f, passed later (30 passed, record judged,
section 2.4).

3.3 Targets
-----------

The targets are listed below against release 1.1 and release 1.0. The
release 1.1 figures come from the runs of section 3.4, the release 1.0
figures from signoff-release1 and the own checks at 6ced91b on
route-final7 (section 4). Every timing and power figure rests on the
SRAMs' typical-only views and is an estimate there.

============================ ======================== ================================ ================================
Target                       Specification            Release 1.1                      Release 1.0
============================ ======================== ================================ ================================
core clock, func, setup      833.33 ps at SS          +8.0 ps SS, +172.0 ps FF         +9.1 ps SS, +172.0 ps FF
hold, func                   >= 0 with 8 ps           +26.7 ps SS, +13.7 ps FF         +26.7 ps SS, +13.7 ps FF
                             uncertainty
scan shift clock, both ports 10 ns                    setup +286.9 ps SS, hold +26.7   setup +287.0 ps SS, hold +26.7
                                                      ps SS, +13.7 ps FF               ps SS, +13.7 ps FF
APB clock                    5 ns                     met in the slack check           met in the slack check
port budgets, func           vtx/tri 350 ps, ras 400  met; port registers within 14.8  met; port registers within 14.8
                             ps, APB 2.5 ns           ps of their mean (limit 41.7 ps) ps of their mean (limit 41.7 ps)
cells and PIPES              about 80,000             release layout and 45 cells:     145,834 synthesized with PIPES =
                                                      189,391 placed; the              1 (ceiling 160,000)
                                                      resynthesized reference netlist
                                                      has 151,271
outline                      3:2, frozen at RTL       unchanged (frozen check)         301.32 x 200.88 um, 60,529 um2;
                             freeze                                                    78.0% routed
keep-out                     20 x 20 um at 60% and    unchanged: no cell placed in it, (180.792, 110.484) um; no cell,
                             55%; no cell, macro or   wires unchanged (frozen and      macro or signal wire inside
                             signal inside            routing checks)
pin edges                    inputs west, raster      pins and pin order unchanged     placement and floorplan checks
                             east, APB and scan south (frozen check)                   pass; 1,108 pins on the outline
layers                       signals M1 to M7, M8 and no wire on M8 or M9; supply pins no wire on M8 or M9; supply pins
                             M9 for power             on M9                            on M9
SLVT share                   <= 32% of cells          28.0%                            28.0%
static drop at full load (3% <= 2.4% per rail         16 um pad: VDD 1.32%, VSS 1.47%; 16 um pad: VDD 1.32%, VSS 1.47%;
at 1.25 x)                                            one point a bump: VDD 2.16%, VSS one point a bump (route-final6):
                                                      2.37%                            VDD 2.16%, VSS 2.37%
idle power, standard cells   <= 15% of full load      3.7% (2.9 of 78.8 mW)            3.7% (2.9 of 78.8 mW)
partial load, standard cells <= 45% of full load      43.0% (33.9 of 78.8 mW)          43.0% (33.9 of 78.8 mW)
no SRAM enabled when idle    none                     none, and no unit gate open, in  none, and no unit gate open, in
                                                      4 windows (RTL and final         4 windows of 4,000 cycles (RTL
                                                      netlist)                         and final netlist)
throughput, unclipped        >= 1,000 per kcycle at   1,000 (333.33 with one pipe);    1,000 (333.33 with one pipe)
                             three pipes              measured 1,000 on the RTL with
                                                      PIPES = 3
latency, unclipped           <= 48 cycles             48; 39 and 42 on the RTL with    48
                                                      PIPES = 3
clip engine                  1 vertex per 2 cycles    unchanged: 1.87 (unit test),     1.87 cycles per vertex (unit
                                                      1.88 (clipall run)               test), 1.88 (clipall run)
memory BIST                  every macro, fail        clean pass and a fault in each   clean pass and a fault in each
                             register per macro       of the four macro types, each in of the four macro types, each in
                                                      BIST_FAIL (final netlist)        BIST_FAIL (final netlist)
reset tests                  each reset alone and     all twelve bench runs pass on    all twelve bench runs pass on
                             both, in traffic, at     the RTL and both netlists, with  the RTL and both netlists
                             their minimum length     the CORE_IDLE parts
X after reset                no control output        none, RTL and final netlist      none, RTL and final netlist
                             unknown
coverage                     90% lines and branches   99.5% and 98.9%                  99.5% and 98.9%
mutants                      85% and 70%              100.0% and 90%                   96.7% and 90%
DRC and LVS                  no violation; pins and   0 judged, 0 router; LVS passes   0 judged, 0 router; LVS passes
                             nets                     (pins and ports)                 (pins and ports)
scan chains                  16, each shifts          16 pass on the final netlist     16 pass on the final netlist
                                                      (chain 7: 2,165 flops, chain 15:
                                                      297)
clock tree                   registers within 30 ps   24.9 ps; SRAM pins 31.9 to 52.4  24.9 ps; SRAM pins 31.9 to 52.4
                             of the mean; SRAMs 40 +- ps ahead                         ps ahead
                             20 ps ahead
ECO: release cells           none moved, removed or   0 moved, 0 removed, 0 resized;   -
                             resized                  frozen check passes
ECO: cells added             <= 61 (8 flops, 37       45                               -
                             gates, 16 repair
                             buffers)
ECO: nets rerouted           <= 120                   100                              -
CORE_IDLE                    lag stated and checked   to 0 within 2 clk + 3 pclk, to 1 -
                             at the ports             within 34 clk + 3 pclk; every
                                                      STATUS read of every run judged
============================ ======================== ================================ ================================

3.4 Runs
--------

The runs of release 1.1 are listed below (runs/runs.csv). The ECO's
record is runs/eco_core_idle.rst.

=================== ==========================================================
Run                 What ran
=================== ==========================================================
route-eco1          ``make eco`` in the clean clone: 45 cells into fill, 78
                    nets routed by the stage, no repair needed
signoff-eco1        the ECO's whole sign-off run (SIGNOFF PASS, 29 passed)
own-eco1            ``make own-checks-eco``: every own check passed (the
                    power ratios, fixtures and one-point drop were run again
                    after a memory guard stopped them the first time)
handoff-eco1        ``make handoff-eco``: 44 checks passed
                    (runs/handoff_eco1.rst)
signoff-base-part   the whole run of the release layout at 93b8334 (same
                    inputs as release 1.0 but the testbench's farplane case):
                    23 checks passed before it was stopped, because beside
                    the ECO's run the machine ran out of memory; drc,
                    routing, mutants, gatesim, goals and record were not
                    rerun (the release layout passed all of them in
                    signoff-release1, and the sign-off mutants of the
                    release RTL with the new case caught 30 of 30)
bench-pipes3        ``make bench-pipes PIPES=3`` on the RTL (simulation only)
=================== ==========================================================

3.5 Notes on the figures
------------------------

The README of release 1.0 gave 159.8 mW of SRAM power at full load,
where 22 macros at the specification's 3 mW make 66 mW. The sign-off
power adds the specification's 3 mW to each macro on top of the power of
the macro's own Liberty view, which the kit's generator wrote. At the
full-load workload that view gives 3.38 mW for each of the 16 single-port
macros and 6.62 mW for each of the six two-port clip-store register
files, 93.8 mW in all. So 159.8 mW is 93.8 mW of Liberty power and
66.0 mW of the specification's figure. With the specification's 3 mW
alone, the block would draw 144.8 mW instead of 238.6 mW. The static drop
is linear in the currents, so the drop at that figure is at most the
measured one (VDD 1.32%, VSS 1.47% with the 16 um pad), and about 0.80%
and 0.89% if each rail's drop follows the power shares. That estimate
was not run.

The unclipped rate at three pipes (1,000 triangles per 1,000 cycles) was
scaled from a one-pipe run. The testbench's throughput and latency runs
on the RTL with PIPES = 3, in simulation only, measured 1,000 per 1,000
cycles, a largest latency of 39 cycles in the throughput run and 42 in
the latency run (``make bench-pipes``, runs/bench_pipes3.rst). At three
pipes the triangle port takes one triangle in every cycle of the window,
so the run shows the target reached but no margin above it. No layout at
three pipes exists.

3.6 Open items
--------------

The open items below stood in the README of release 1.1 (commit
59b7d5f), when signoff/pending held no row. The item on the release bars
was closed by signoff-eco1-release (section 3.2).

* The whole sign-off run of the release layout at this release was
  stopped after 23 passed checks, so that the ECO's whole run could have
  the memory (section 3.4). Its drc, routing, mutants, gatesim, goals and
  record checks were not rerun after the testbench gained the farplane
  case. ``make signoff`` now runs the two whole runs one after the other.
* Setup at SS is +8.0 ps on route-eco1 against +9.1 ps on route-final7,
  on a path (vtx_valid to the intake's tri_ready register) that the ECO
  does not touch. Its input delay counts from the register mean, which
  moved by 1.8 ps when the ECO's wires changed the extraction nearby.
* Two mutants of the sign-off draw survive the top-level testbench on the
  release RTL, and both are equivalent at the ports: the clip engine's
  discard flag held at 0 on a mux input that is read only when it is 0,
  and the intake clock-gate enable held on, which only the idle check
  catches (runs/mutants.rst, sections 4 and 5). The classifier's zero
  test of z bits 7:0, which sign-off mutates in vertex position 0 only, is
  now caught by the farplane part of the clipall run.
* Four mutants of the CORE_IDLE logic change nothing at the ports and were
  argued equivalent, not proved (runs/core_idle_tests.rst). The mutant
  table was made with the three CORE_IDLE parts as runs of their own,
  and the sign-off list runs them inside the idle, commit and random runs.
* CORE_IDLE was not simulated under scan or after a scan pattern, at
  other than the nominal clocks, or with a synchronizer that resolves a
  ``pclk`` edge late. The time from a stream that ends in triangles
  without packets to CORE_IDLE 1 has no stated bound.
* The ECO's sign-off run was the first of its configuration and recorded
  its figures (``--record``), so its record check was not judged and the
  release bars were not applied to it.
* The drop at the specification's 3 mW per SRAM is an estimate from the
  measured drop, not a run (section 3.5).
* The rate at three pipes is from simulation of the RTL, and there is no
  layout with three pipes.
* The top-level testbench may not look inside the block, so its clip
  figure is measured at the ports. The engine's own figure is the unit
  test's.
* The route from the parent into the keep-out (integration notes,
  section Keep-out) was read from the abstract and the kit's rules, and
  no parent layout or DRC run has tried it. No parent has been timed with
  the Liberty models.
* DRC ran on the windows that the command draws (131 of 651), and the
  rest of the die was not checked.

4 Release 1.0
=============

4.1 Release run
---------------

Release 1.0 is commit abab350, and it is signed off. Its figures come
from the release run signoff-release1, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 1d7e1c1, with a
build folder that held a copy of a clean build of those inputs (layout
route-final7). The whole sign-off run, with the release bars applied (no
open item may stand) and the record check judged against
runs/signoff.csv, ended with the line below.

.. code-block:: text

   SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In that run the project's own idle check failed on the final netlist. It
looked for the unit clock gates as the ICGx1 cell that the RTL uses, and
the layout had resized them. The check was mended (commit 6ced91b), and
``make own-checks`` at that commit, on the same layout, passed every own
check. The sign-off run's inputs are the same at 1d7e1c1, 6ced91b and
abab350, and the commits after 6ced91b change only documents and run
records. The run and its excerpts are in runs/signoff_release1.rst.

4.2 Targets
-----------

The figures of release 1.0 stand in the Release 1.0 column of the table
in section 3.3.

4.3 Notes on the figures
------------------------

The DRC check runs the deck on the 131 of the die's 651 windows that the
command draws, and the rest of the die was not checked. Each own check
has a failing case (``make check-fixtures``, and in the BIST and idle
checks themselves). The hand-off views of release 1.0 were built from
route-final7 (run handoff-final7, runs/handoff_final7.rst) and are
described in doc/integration.rst, section 8. The RTL is frozen at commit
431372d, with the later changes and their reasons in the specification
(section RTL freeze). The flow runs from the RTL to a routed layout and
GDS in about fifteen minutes at four threads, at which it repeats
exactly.

4.4 Open items
--------------

The open items below stood in the README of release 1.0 (commit
abab350), when signoff/pending held no row.

* The one-point drop was measured on route-final6, which differs from the
  release layout by four resized clock buffers. It passes with 0.03
  points to spare on VSS.
* Three mutants of the sign-off draw survive the top-level testbench,
  within the bars. Two have no better test yet. One inverts the zero test
  of z bits 7:0 where ``magnitude_below`` takes it as ``a_zero``
  (``csu_classifier.sv`` line 58). The zero test inverted by hand is
  caught by the clipall run (runs/mutants.rst, section 4), but sign-off
  counts this one as a survivor, and why the two differ was not found.
  The other holds the clip engine's discard flag at 0. The third, the
  intake clock-gate enable held on, changes nothing at the ports and only
  the idle check catches it.
* The top-level testbench may not look inside the block, so its clip
  figure is measured at the ports, from acceptances in the middle of the
  run. The engine's own figure is the unit test's.
* The SRAM power is counted as 3 mW in every cycle, enabled or not, as
  the sign-off configuration states, and standard-cell ratios leave it
  out.
* The route from the parent into the keep-out (integration notes,
  section Keep-out) was read from the abstract and the kit's rules, and
  no parent layout or DRC run has tried it. No parent has been timed with
  the Liberty models.
* The layout of the earlier sign-off run signoff-final6 (route-final5)
  is not what the committed files build (runs/route_final6.rst).
