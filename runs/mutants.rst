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
