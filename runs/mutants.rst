=====================================
Mutants of the first passing bench
=====================================

The mutation check of the sign-off command ran on the RTL with the
twelve-run testbench once the bench passed. Its draw of 50 mutants
depends on each expression's own text, so a change of the RTL can move it.

1 Results
=========

The figures of the two runs are given below.

======================== ============== ==============
Figure                   Commit a0a965c After e799f25
======================== ============== ==============
mutants caught, all      27 of 30       27 of 30
mutants caught, control  17 of 20       16 of 20
line coverage            98.9%          98.6%
branch coverage          98.5%          98.3%
======================== ============== ==============

The bars are 85% and 70%, so both runs pass. The prover could not try the
survivors for equivalence, because it cannot model the RAM arrays of the
RTL, so every survivor was read by hand.

2 Survivors
===========

Each survivor of the first run and its outcome is listed below.

============================================ ================================================
Mutant                                       Outcome
============================================ ================================================
csu_setup_vertex: w_zero with w[25] stuck 0  killed by the corner case (W_FLOOR 2^-125, w
                                             exponents 1 to 68) in the clipstress run
csu_clip_engine: emit_discard stuck 0 in the equivalent: the mux input is used only while
discard mux                                  ``live`` is high, which already implies it is 0
csu.sv: en_intake_q stuck 1                  power only: the intake's gated registers reload
                                             their idle values; checked by reading
csu_reorder_ring: reset value of             no port effect: the ghost write lands while the
pend_valid[0]                                ring is empty and is overwritten before any read
csu_intake_admission: turn after a one-      survives: admission only becomes stricter by
cycle blip                                   about a cycle, which no port check can see
                                             except an exact model of tri_ready
csu_reorder_slots: free-map row 2 leak       survives: the only effect is a deadlock that
                                             needs a nine-vertex polygon waiting on a full
                                             bank, which one pipe cannot build up in time
============================================ ================================================

The second draw adds two survivors that were not yet answered: bit 5 of
the classifier's Glo exponent sum stuck at 0 (more triangles sent to the
clip engine, likely timing only) and bit 6 of the admission's ``issue - 1``
inverted (admission may stall after same-bank triangles).

3 Draw on ffc6ee1
=================

The draw on the RTL at commit ffc6ee1 caught 28 of 30 mutants (93.3%) and
18 of 20 of the control mutants (90%). Each of its four survivors now has a
test that fails with the mutant applied by hand and passes on the RTL.

============================================ ============================== ============================== ================================================
Mutant                                       Effect                         Test                           Result with the mutant
============================================ ============================== ============================== ================================================
csu_classifier: ``z[7:0] == 8'd0`` inverted  a vertex with z and w both     classifier: far-plane vectors  classifier FAIL: vector 43 got clip 0 with the
in ``a_zero | field_below``                  negative reads as beyond the   with z <= w < 0 beside one     next triangle's tag, class 3 expected
                                             far plane, so a triangle that  vertex beyond the plane, in
                                             crosses the view volume is     each position
                                             rejected
csu_reorder_slots: ``without_taken[66]``     row 2 of bank 1 leaves the     order_p1 to order_p4: every    all 159 order runs FAIL: dispatch took slot 7,
stuck 0 in the free map                      free map at the first bank 1   dispatch takes the lowest free row 3 of bank 1, where row 2 is the lowest free
                                             dispatch; the bank holds 63    row of its bank
                                             packets, and a deadlock once
                                             a polygon waits on a full bank
csu.sv: ``core_rst | vtx_valid | tri_valid`` the intake's clock runs in     idle check: unit clock-gate    Idle SRAM check (rtl) FAIL: u_cg_intake.u_icg
stuck 1 in ``en_intake_q``                   every idle cycle; power only   enables low in both idle       ENA at 98294 ps, value 1
                                                                            windows
csu_intake_admission: bit 6 of               after a triangle of three or   admission_p1 to admission_p4:  all four FAIL: admit 0 in cycle 2 after a lone
``issue - 1`` inverted                       more read cycles the last read admitted in every cycle after  triangle of 3 read cycles, then every other
                                             reads 64 cycles late in every  a lone triangle of 1 to 7 read cycle
                                             other cycle, and admission     cycles
                                             stops in those cycles
============================================ ============================== ============================== ================================================

4 The four survivors in the top-level testbench
===============================================

The sign-off mutation check runs only the top-level testbench, so each of
the four survivors of section 3 was applied by hand to a copy of the RTL
with the clip engine's rework and run through every run of the testbench.
Three are now caught by the testbench. The fourth changes nothing that
the ports can show.

============================================ ==================================================== ====================================================
Mutant                                       Test in the testbench                                Result with the mutant
============================================ ==================================================== ====================================================
classifier zero test of z bits 7:0           ``clipall`` run: 30 triangles beyond the far plane   ``packet 10: packet of triangle 5 differs (expected
                                             at one vertex with z <= w < 0 at the other two       tag 1c01dbe07, seen tag 232328edb)``
reorder free map, row 2 of bank 1            ``clipall`` run, pool phase: triangles taken with    ``the pool holds back 135 triangles, but 133 with
                                             the rasterizer held off, counted twice, the second   every packet in the other bank``
                                             time with every packet in the other bank
intake clock-gate enable stuck on            none: equivalent at the ports                        every run passes
admission issue count, bit 6                 ``latency`` run: 30 lone triangles, each followed    ``tri_ready low 4 cycles after a lone triangle was
                                             by 24 cycles in which tri_ready must stay high       taken``
============================================ ==================================================== ====================================================

With the intake's clock gate held open, only the intake's flight entry and
issue tag registers load in idle cycles. Both are read only together with
their valid flags and are written again on the edge that reads them, so
no port differs. A run of all twelve runs with a hash of every core-side
output in each core cycle and every APB output in each APB cycle gave the
same hashes with and without the mutant. The testbench may not look
inside the block (the sign-off design check refuses a reference into the
design), so this mutant is caught by the project's idle check alone, as
section 3 gives. If the sign-off draw picks it again, it counts as a
survivor that the top-level testbench cannot see.

5 The two open survivors of the release draw
============================================

The mutation check of the release run (signoff-release1) left three
survivors. Number 106, the intake clock-gate enable held on, is the one of
section 4. Numbers 3 and 94 had no answer and are taken up here. The
figures before and after the new ``farplane`` part of the ``clipall`` run
are given below. The draw is the same in both runs.

======================== ==================== ======================
Figure                   signoff-release1     With the farplane case
======================== ==================== ======================
mutants caught, all      29 of 30             30 of 30
mutants caught, control  18 of 20             18 of 20
survivors                3, 94, 106           94, 106
run time of the check    within the whole run 535 s at four jobs
======================== ==================== ======================

5.1 Classifier zero test of z bits 7:0 (number 3)
-------------------------------------------------

The check mutates one cell of the flattened RTL, not the text of the
function. ``plane_outside`` is built once for each vertex position
(``g_vertex_tests[0]`` to ``[2]``), and the drawn mutant inverts the zero
test of z only where vertex position 0 takes it as ``a_zero``. The
mutant's select bit appears once in the instrumented netlist that the
check writes (``_12583_`` is ``s1_vtx``, whose bits 94:87 are the z
exponent of position 0, and ``_12577_`` is ``s1_order`` of position 0).

.. code-block:: text

   assign _08034_ = ! _12583_[94:87];
   assign _03672_ = _08034_ ^ _03835_[3];
   assign _08054_ = _03672_ | _12577_[1];
   assign _08055_ = _08053_ & _08054_;

With a nonzero z the mutant reads the magnitude of z as below that of w
whenever w is not zero, so a vertex at position 0 with z <= w < 0 reads
as beyond the far plane. The hand-made mutant of section 4 inverted the test in the
function, and so in all three positions. The far triangles of the
``clipall`` case have z <= w < 0 at two vertices, and only with both read
as beyond does the whole triangle lie outside the far plane and get
rejected. With one position mutated, the other vertex keeps the triangle
off the plane and every packet stays as it was, so the drawn mutant
passed every run.

The new ``farplane`` case holds 30 clipped triangles, each with two
vertices beyond the far plane and one with z <= w < 0, which takes
positions 0, 1 and 2 in turn. It runs as the third part of the
``clipall`` run (Ganzhou-CSU testbench, section 4.8). With z equal to w
the polygon is empty, so that boundary cannot be seen at the ports. The
classifier unit bench tests it (z = w = -2 in its far-plane vectors).

The results of the ``clipall`` run with each version of the mutant are
given below. The instrumented netlist is the one of the release draw, run
with ``+signoff_mutant=3``. The line without a mutant holds for the RTL
and for that netlist without a select. The hand-made versions were
applied to a copy of the RTL.

============================== ==========================================================
Mutant                         Result of the ``clipall`` run
============================== ==========================================================
none                           ``BENCH PASS``, and the other eleven runs pass
netlist of the draw, number 3  ``packet 0: packet of triangle 0 differs (expected tag
                               16edec6f8, seen tag 2681ae6c6)``
by hand, position 0            the same line
by hand, position 1            ``packet 2: packet of triangle 1 differs (expected tag
                               2681ae6c6, seen tag 32af1ac98)``
by hand, position 2            ``packet 4: packet of triangle 2 differs (expected tag
                               32af1ac98, seen tag 3eee28b37)``
by hand, all three positions   ``packet 10: packet of triangle 5 differs (expected tag
                               1c01dbe07, seen tag 232328edb)``, in the first part
============================== ==========================================================

With number 3 the other eleven runs pass with the same port traces as
without it, so the ``farplane`` part is the only check of the testbench
that sees it. The classifier unit bench already failed on each
one-position version, at vectors 43, 44 and 45 (``got clip 1`` with the
next vector's tag, ``class 3`` expected), because its far-plane vectors
also put two vertices beyond the plane. The mutation check of the sign-off
command, run on the working tree with the new case, counts number 3 as
caught by ``test=clipall``.

5.2 Discard flag of the clip engine (number 94)
-----------------------------------------------

The RTL sets ``discard_next`` to ``emit_discard`` and to 1 inside ``live``
when the total passes ``MAX_VERTEX``. Synthesis folds the inner branch
into an OR of ``emit_discard`` and the compare, and the mutant holds the
``emit_discard`` input of that OR at 0. The lines of the instrumented
netlist are given below (``_12697_`` is ``emit_discard``, ``_11577_`` is
``live`` and ``_13331_`` is ``discard_next``).

.. code-block:: text

   assign _11576_ = ~ _12697_;
   assign _11577_ = _11575_ & _11576_;
   assign _03773_ = _12697_ & ~(_03835_[94]);
   assign _13323_ = _03773_ | _11582_;
   assign _13331_ = _11577_ ? _13323_ : _12697_;

``_03773_`` drives nothing else, and the OR is selected only while
``live`` is high. ``live`` holds ``~emit_discard``, so ``_03773_`` is 0
there with or without the mutant. ``discard_next`` is therefore the same
function of the state and the inputs, and so is every register and port.
The mutant is equivalent, not only at the ports, and no test can catch
it. It is the discard-mux mutant of section 2. The check's prover did not
decide it, because its proof of number 94 stops at the check's CPU limit
of 20 s on the whole block and leaves an empty log. It therefore counts
as a survivor in every draw that picks it.

As evidence, every run of the testbench was repeated on the instrumented
netlist of the draw with a monitor in a copy of the bench. The monitor
hashed ``vtx_ready``, ``tri_ready``, ``ras_valid``, ``ras_data`` and
``scan_out`` at every ``clk`` edge and ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` at every ``pclk`` edge, valid or not. The hashes with
number 94 and without a mutant are given below. All twelve are equal, as
are the edge counts.

================================= ============= ================ ================
Run                               ``clk`` edges ``clk`` hash     ``pclk`` hash
================================= ============= ================ ================
throughput                        4,456         340af65253a4c87e 2ada5c719324239b
workload                          6,927         0a459c6bd4273c33 bc82cee9d2111aeb
partial                           5,761         9a881415b982c707 fa6ad0d549116af3
idle                              4,142         ee3c188c10d260eb 79e45abdfd992231
latency                           5,038         94130d8423a68bd6 165b9119783c91e1
clipstress                        20,346        d608e154dc8801a3 8d8024237a46b705
random, seed 1                    11,168        2b88eb3af60f7008 18f02dc4478f17f9
commit                            4,196         f8006edc66672667 003baccce83de225
reset                             82,990        c294918e6db47d51 f0fdfd3c28de99b2
bist                              436,978       fa7df6d2e5d4dc88 e180459de9c14fda
bist with two faults              2,797         1b5f041f207010e9 ab04afca3355286f
clipall                           6,588         2cf2e4d299ff2a1a 4da9597f0c484a81
================================= ============= ================ ================

The same mutant applied by hand to a copy of the RTL gave the same twelve
hashes as the RTL. With number 3 selected instead, only the ``clipall``
hash changed, which shows that the monitor sees a change of a packet.

5.3 Run times and what stays open
---------------------------------

The ``farplane`` part adds 757 core cycles to the ``clipall`` run
(4.86 to 5.49 us simulated). The bench check of the sign-off command
passed with all 16 items in 47 s, build included, and the twelve runs
took 12 s together against the limit of 40 s.

Numbers 94 and 106 stay survivors of the draw. Both are equivalent at the
ports (section 4 and above), so the control figure of this draw stays at
18 of 20 (90%), with the bar at 70%.
