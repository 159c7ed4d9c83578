=======================================================
Vertex queue and output pool, release 1.4 (route-mend2)
=======================================================

Release 1.4 mends two faults of release 1.3's RTL that simulation showed
at the ports. The mends and their tests are one patch on the ECO's source
copy (eco/reset_latency.patch, applied after eco/core_idle.patch), and the
patched copy is synthesized and laid out anew with release 1.3's settings
(flow/mend/config.mk), with one change to the routed steps (section 4).

1 Faults
========

A core reset lost accepted vertex writes. The intake keeps a two-entry
vertex queue, and a vertex accepted after a triangle waits there until
that triangle has read the vertex's bank. The triangle issues no read
while both fetch entries wait for the classifier, which waits for as long
as the rasterizer stalls, so a write could wait in the queue for any
time. The core reset cleared the queue's count, and the writes in it never
reached the cache.

A one-edge rasterizer stall broke the 48-cycle bound at three and four
pipes. The packet of the stall cycle went to the skid, and each later
packet, finding an older one ahead, went through the pool. A pool read
was issued only while the skid was empty and no read data was landing
with the output register full, so in a stream of one packet a cycle the
pool sent half a packet and later two thirds of a packet a cycle, while
about 40 triangles were in flight. The admission had already admitted the
triangles loaded in the two cycles after the stall under its second rule.
With one pipe the input rate of one triangle in three cycles stays below
the pool's rate, and the bound held.

2 Mends
=======

The vertex queue drains into the cache during a core reset, one entry an
edge, with the bank reads of the triangles held off, since those are
dropped anyway. The count shifts down in reset instead of counting, so it
is known after two reset edges from any power-up state. The internal
reset lasts at least four edges, so both entries are written. At power-up
the first two reset edges may enable a bank with unknown control, which
the macro models take as an unknown read and which leaves the cache,
undefined after power-up anyway, unchanged.

A pool read is issued whenever the skid behind the output register is
empty. Read data that finds the skid full stays on the macro's output,
which holds it while the bank is not read again, and is taken once the
skid has emptied. The bank selects, the closed flag of the read and the
bypass are held with it. The pool therefore sends one packet a cycle for
as long as the rasterizer takes one. ras_ready still reaches only the
output stage's registers.

3 Tests
=======

The top-level testbench gained two tests, written from the specification
and the fault reports without the mended RTL. The sign-off command allows
twelve bench runs, so each also ends an existing run, after a core reset:
reset_vertex ends the reset run and stall ends the latency run (testbench
README, 4.10 and 4.11). The table gives both runs on release 1.3's RTL
and on the mended RTL, built with the bench's package copy at each pipe
count (tests-mend).

=========================== ==================================== ================================
Run, pipes                  Release 1.3 RTL                      Release 1.4 RTL
=========================== ==================================== ================================
reset (reset_vertex), 1     fails: probe packets differ          passes
reset (reset_vertex), 3, 4  fails: probe packets differ          passes
latency (stall), 1          passes, 48 cycles                    passes, 48 cycles
latency (stall), 3, 4       fails: 69 cycles after a one-edge    passes, 43 cycles
                            stall (triangle loaded at edge 6279)
=========================== ==================================== ================================

A throughput run with ``ras_ready`` low on one edge (probe-stall, a bench
copy outside the project) gave 69 cycles on release 1.3 and 41 on the
mended RTL at four pipes for the triangles loaded after the stall.
Both mends passed every other run at one and four pipes and the four-state
X check of the RTL.

Six hand mutants of the new logic were then run against the bench. Four
failed it, and two passed every run: bank reads left running in the first
reset edge, which writes the draining vertex into the slot that a triangle
reads, and a retirement dropped while read data waits on the macro's
output, which leaves the last packet of a clipped triangle held at the
end of a stream. The tests were strengthened, again without the mended
RTL (testbench README, 4.10 and 4.12). reset_vertex gained 16 rounds of
flowing traffic with rst_n falling at each offset from 6 edges before to
9 edges after a waiting write, and fan_tail (ending the clipstress run)
plays 400 short streams that end in a clipped triangle under stalls of 1
to 3 edges. Both mutants then failed (reset with 18 errors, clipstress
with 6), and every run passed on the mended RTL at one and four pipes
(tests-mend). The twelve runs take about 10 s at one pipe, against 8 s
before.

4 Layout
========

The first layout of the mended RTL (route-mend1) met the flow's own
timing at +5.3 ps after the threshold swaps, but the routed-layout check
read -2.5 ps at SS, on ``ras_ready`` to the output register's load
enable::

   376.6  376.6   clock network delay (propagated)
   400.0  776.6 ^ input external delay
  ...
   69.3 1094.2 ^ _234005_/Y (OAI322xp33_ASAP7_75t_R)
         -2.5   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. The flow last read them
after the clock tree, and routing and the routed-layout clock step moved
the mean, so the swaps kept their 4 ps floor against the reference picked
after the tree, not the one that the check and sign-off pick on the final
layout. The release 1.4 routed steps (flow/mend/route_eco.tcl) read the
constraints again before the swaps. The same placement and tree then gave
route-mend2.

============================ ================== ==================
Figure                       route-mend1        route-mend2
============================ ================== ==================
routed check, setup SS       -2.5 ps            +1.4 ps
routed check, hold FF        +3.2 ps            +3.2 ps
flow, after the swaps        +5.3 ps            +5.3 ps
sign-off setup / hold        not run            +11.6 / +2.1 ps
DEF SHA-256                  450c9160...        263ad9ef...
============================ ================== ==================

Synthesis gave 148,577 cells (release 1.3 rebuilt: 148,453) and one more
inferred gate, on the pool's bank selects (109 gates on 3,831 bits). The
clock bounds held (registers -22.0 to +28.5 ps from the mean, SRAM pins
41.2 to 54.0 ps ahead). The last netlist is equivalent to the patched RTL
(eq-mend2).

CI built route-mend2 again from a clean clone (ci17) and gave the same DEF.
Release 1.3 built again from its commit in this session (rebuild-gate2)
did not: its DEF (f788c089...) differs from route-gate1's (94aa8835...)
with the same tool versions, and its routed check reads +0.7 ps where
route-gate1's read +5.0 ps. Its synthesis gave 148,453 cells, twice the
same netlist, where route-gate1's was counted at 148,431 by sign-off, so
the difference starts in synthesis. Releases 1.0, 1.1 and 1.2 rebuilt
exactly (3e972511..., 9891ff0e... and 1423f1df...). The rebuilt release
1.3 has route-gate1's clock insertion at SS (306.4 ps, registers -21.6 to
+20.6 ps from the mean). Release 1.3's record in runs/signoff.csv
was not judged against the rebuilt layout.

5 Sign-off
==========

Two short runs with ``--record`` wrote the 31 rows of csu_mend into
runs/signoff.csv: record-mend2 (design, size, structure, placement,
slack, constrained, exceptions, power, routing and goals) and
bench-mend2 (lock, design, bench, coverage and mutants). Both failed only
the goals, on the total-power goal (223.17 mW against 218.6 mW, a
pending row) and on the figures that the other run measures. After the
tests were strengthened, bench-mend3 renewed the bench rows with the same
values: the 12 runs passed, coverage is 99.6% of lines and 99.1% of
branches, and 30 of 30 drawn mutants and 18 of 20 control mutants were
caught. The two survivors are those of release 1.3 (the clip engine's
discard flag held at 0 and the intake's unit gate enable held on, both
unseen at the ports; runs/mutants.rst). No mutant of the draw falls in
the new logic, which the hand mutants of section 3 cover.

``make signoff`` ran twice in clean clones with the build of the working
tree, which rebuilt only the ECO's reference netlist. signoff-mend2, at
643b2c6 with the first tests, ended SIGNOFF FAIL csu_mend with 29 checks
passed, the goals failed on the total power alone and the record judged 33
of 33. Its make signoff took 1 h 29 min, beside a CI run for the first 20
minutes. signoff-mend3, at 57ab61d with the strengthened tests, ended the
same way (29 passed, the goals failed on the total power alone, record 33
of 33), with every figure equal to signoff-mend2's but coverage (99.6% of
lines and 99.1% of branches). Its make signoff took 1 h 26 min, beside
ci18 for the first 26 minutes. The own checks of both passed but the power
ratios, whose full-load figure (63.4 mW) is over 58.9 mW.

================================ =========================================
Check                            route-mend2
================================ =========================================
setup, func, SS / FF             +11.6 / +174.0 ps
hold, func, SS / FF              +15.4 / +2.1 ps
shift setup SS, hold FF          +248.3, +2.1 ps
worst slew at SS                 0.300 ns (limit 0.32)
drop, pad / one point a bump     VDD 1.29 / 2.09%, VSS 1.42 / 2.27%
frozen abstract                  0 changes (ports, pins, order, outline)
DRC, router, LVS                 0 judged, 0, passes
cell area, total power           24,429 um2, 223.17 mW
cells at full, partial, idle     63.4 mW, 44.0%, 4.1%
hold buffers, SLVT               1,409, 24.6%
clock report                     27.2 ps from the mean, SRAM pins 39.3 to
                                 51.4 ps ahead
hand-off                         44 checks pass (handoff-mend2)
================================ =========================================

The lines of the verdict of signoff-mend3 are given below::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  design       14 of 14 items passed, 180 s
   PASS  frozen       4 of 4 items passed, 344 s
   PASS  crossings    7 of 7 items passed, 589 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  lvs          7 of 7 items passed, 673 s
   PASS  electrical   13 of 13 items passed, 1636 s
   PASS  parasitics   3 of 3 items passed, 1639 s
   PASS  slack        36 of 36 items passed, 1646 s
   PASS  corners      11 of 11 items passed, 1651 s
   PASS  bench        16 of 16 items passed, 1715 s
   PASS  power        4 of 4 items passed, 1742 s
   PASS  coverage     3 of 3 items passed, 1920 s
   PASS  ir           2 of 2 items passed, 2391 s
   PASS  rtl          7 of 7 items passed, 2522 s
   PASS  macros       19 of 19 items passed, 3047 s
   PASS  routing      6 of 6 items passed, 3447 s
   PASS  exceptions   3 of 3 items passed, 3483 s
   PASS  constrained  19 of 19 items passed, 3484 s
   PASS  clocks       16 of 16 items passed, 3484 s
   PASS  sdc          21 of 21 items passed, 3495 s
   PASS  gatesim      24 of 24 items passed, 4410 s
   PASS  drc          3 of 3 items passed, 4884 s
   PASS  mutants      2 of 2 items passed, 5081 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        5 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF FAIL csu_mend (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

6 Not run
=========

The worst stall placement was not searched, and the bound of 6 late
cycles in the ordering units document is derived. The pool's reliance on
the macro holding its read data rests on the project's macro model alone.
The deeper tree of route-mend2 (section 4) was not looked into. Release
1.3's record was not judged against its rebuilt layout.
