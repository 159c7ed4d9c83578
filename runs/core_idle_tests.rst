====================================================
CORE_IDLE testbench runs and their mutants
====================================================

Three top-level testbench parts were added for STATUS bit 4, CORE_IDLE,
and written from the interface document (STATUS, CORE_IDLE, Resets and Shared
resources). Every STATUS read of every run is now judged against the
rules of CORE_IDLE, as the testbench description gives in its definition
of CORE_IDLE. The CORE_IDLE runs read STATUS back to back, so that a read
begins in every second ``pclk`` cycle, and cover drained streams, input
gaps shorter and longer than the lag, lone vertex writes over the pclk
phase, streams that end in triangles without packets, a power manager
that stops ``clk``, each reset alone, and commits and BISTs with and
without traffic.

1 Results on the RTL
====================

All fifteen runs pass on the RTL with CORE_IDLE, in Verilator and in the
simulator. The reset run was given the simulator's random start in the
simulator, as it is given ``+verilator+rand+reset+2`` in Verilator. The
Verilator times of the three new runs and of the whole list are given
below.

============================= ============ ============
Run                           Verilator, s Result
============================= ============ ============
``+test=core_idle``           0.48         BENCH PASS
``+test=core_idle_reset``     0.34         BENCH PASS
``+test=core_idle_handshake`` 0.58         BENCH PASS
the twelve earlier runs       9.5          BENCH PASS
============================= ============ ============

The machine was shared with other jobs, and the twelve earlier runs took
between 9.5 and 13.9 s in all on the same bench, most of it in the
``bist`` run.

The generated C++ of the bench grew from 5.7 MB to 8.9 MB, because every
APB access now hands its read to the judge. The judge itself has a single
call site, since Verilator copies a function into every caller.

2 Commit and BIST against the 33-edge rule
==========================================

With the judge in place, a commit written while the core still drained
(``ras_ready`` at 50%) failed its first clear STATUS read, which showed
CORE_IDLE 1 while the last packet had been taken 30 edges before:

.. code-block:: text

   ERROR 4256.266 ns cycle 5110: STATUS read with setup at 4248.766 ns returned
   CORE_IDLE 1, expected 0: flag 0 at pclk edges 4238.766 and 4243.766 ns (work
   inside at edge 5063)

The interface document sets the flag again on edge u+33 after the core
empties on edge u, and also promises that the first read with both busy
bits clear after a commit or BIST returns 1. The block meets the second
by filling its run count while it copies or tests, after a drain of only
four idle cycles, so the flag rises as the acknowledge falls even when the
core emptied fewer than 33 edges before. The two statements cannot both
hold when a drain ends shortly before the copy. The bench now holds the
flag at 0 only while work is inside between the CONTROL write and the
first clear read, and the interface document needs to say which rule
governs at the end of a handshake.

3 Mutants
=========

Twenty-four single-point mutants of the new logic were applied to copies
of the RTL. All fifteen runs were repeated on each in the simulator, and
the three new runs also in Verilator, which caught the same mutants with
the same first failing lines. The unchanged copy passed everywhere. M02
and M16 survived the first round, because a read may return the flag as
it stood one or two ``pclk`` edges before its setup phase. In simulation
a two-flop synchronizer always passes the flag on at the first edge, so
the judge now holds a read to that edge wherever the flag is fixed there,
and both mutants are caught. M10 and M23 were first caught by one read
only, so a second commit right after a stream, with ``ras_ready`` at 25%,
was added. Each mutant, the run that catches it first and its first
failing line are listed below.

==== ============================================ =================== ==========================================================
Name Change                                       Caught first by     First failing line
==== ============================================ =================== ==========================================================
M01  flag: ``port_open`` term dropped             core_idle_reset     setup at 3483.871 ns returned CORE_IDLE 1, expected 0
                                                                      (rst_n low from edge 4168)
M02  flag: ``core_idle_q`` term dropped           core_idle           setup at 5242.813 ns returned CORE_IDLE 1, expected 0:
                                                                      flag 0 at the pclk edge one before the setup phase
                                                                      (transfer accepted at edge 6285)
M03  flag: ``idle_run_full`` term dropped         core_idle           setup at 557.501 ns returned CORE_IDLE 1, expected 0
                                                                      (work inside at edge 648)
M04  flag: ``idle_state`` term dropped            none                equivalent at the ports, see below
M05  flag: ``core_idle_q`` inverted               core_idle           setup at 52.501 ns returned CORE_IDLE 0, expected 1
                                                                      (6th edge after rst_n rose, edge 45)
M06  ``idle_state``: acknowledge term dropped     none                equivalent at the ports, see below
M07  ``idle_state``: ``~request_held`` inverted   none                equivalent at the ports, see below
M08  run count cleared instead of filled while    core_idle           setup at 52.501 ns returned CORE_IDLE 0, expected 1
     the ports are closed                                             (6th edge after rst_n rose, edge 45)
M09  run count not cleared on a busy cycle        core_idle           setup at 557.501 ns returned CORE_IDLE 1, expected 0
                                                                      (work inside at edge 648)
M10  run count not filled in copy or test         core_idle_handshake first clear STATUS read after CONTROL 00000001 gave
                                                                      0000000c, CORE_IDLE 0 (ports reopened at edge 5071)
M11  run count wraps at 31                        core_idle           setup at 52.501 ns returned CORE_IDLE 0, expected 1
                                                                      (6th edge after rst_n rose, edge 45)
M12  run count steps by 2                         core_idle           setup at 577.501 ns returned CORE_IDLE 0, expected 1
                                                                      (last packet taken at edge 649)
M13  run length 16 (``IDLE_HOLD_W`` 4)            core_idle           setup at 567.501 ns returned CORE_IDLE 1, expected 0
                                                                      (work inside at edge 648)
M14  run length 2 (``IDLE_HOLD_W`` 1)             core_idle           setup at 557.501 ns returned CORE_IDLE 1, expected 0
                                                                      (work inside at edge 648)
M15  synchronizer bypassed                        core_idle           setup at 567.501 ns returned CORE_IDLE 1, expected 0
                                                                      (work inside at edge 648)
M16  synchronizer with a third stage              core_idle           setup at 577.501 ns returned CORE_IDLE 0, expected 1:
                                                                      flag 1 at the pclk edge one before the setup phase
                                                                      (last packet taken at edge 649)
M17  busy masking dropped                         core_idle           STATUS 00000011: CORE_IDLE 1 with a busy bit set
M18  BIST_BUSY masking dropped                    core_idle_handshake STATUS 00000012: CORE_IDLE 1 with a busy bit set
M19  CORE_IDLE moved to STATUS bit 5              core_idle           setup at 52.501 ns returned CORE_IDLE 0, expected 1
                                                                      (6th edge after rst_n rose, edge 45)
M20  ``port_open`` tied to 1 in ``csu``           core_idle_reset     setup at 392.501 ns returned CORE_IDLE 0, expected 1
                                                                      (6th edge after rst_n rose, edge 454); the flag is
                                                                      unknown from power-up in the four-state simulator
M21  run count full at bit 4 alone                core_idle           setup at 567.501 ns returned CORE_IDLE 1, expected 0
                                                                      (work inside at edge 648)
M22  run count not filled in test                 none                equivalent at the ports, see below
M23  run count not filled in copy                 core_idle_handshake as M10
M24  COMMIT_BUSY masking dropped                  core_idle           STATUS 00000011: CORE_IDLE 1 with a busy bit set
==== ============================================ =================== ==========================================================

Four mutants change nothing that the ports can show.

- M04. Outside CORE_IDLE and CORE_ACK with the request withdrawn, the APB
  request or the acknowledge is high, so a busy bit reads 1 and masks
  CORE_IDLE. An APB reset withdraws the request, which returns a drain or
  test to idle within a few ``clk`` cycles, long before PREADY rises.
- M06 and M07 set the flag one ``clk`` edge after the acknowledge falls
  instead of on that edge, and M07 also while the request is held, when a
  busy bit masks it. A busy bit clears one ``pclk`` edge after the
  synchronized acknowledge reads low, and that edge absorbs the late one.
- M22. The drain leaves the core empty and its ports closed, and the march
  test takes more than 2,500 cycles with every unit counted by
  ``core_idle`` empty, so the run count fills on its own long before the
  acknowledge.

4 Runs in the sign-off list
===========================

The sign-off command takes at most twelve runs, and the list already held
twelve. The three parts therefore run inside existing runs of the ECO's
list: ``core_idle`` after the idle run's 4,000 idle cycles (the idle
window and its figures come first and are unchanged), ``core_idle_handshake``
after the commit run, and ``core_idle_reset`` ahead of the random run,
which then starts its stream on the running block. The three names stay
as runs of their own for use by hand. An ``rst_n`` part placed after the
reset run failed its own guard (``rst_n fell with no packet to come``) on
the first of its resets, with the block in the state that the reset run
leaves, and was moved. The twelve runs of the ECO's list passed in the
sign-off bench check on the patched RTL in 9.8 s of simulation (run
eco-bench3). The mutant table of section 3 was made with the three parts
as runs of their own; the folded list was not run against the mutants.

5 Not checked
=============

No run makes a synchronizer resolve a ``pclk`` edge late, so the first
clear read after a commit or BIST is only checked with the flag and the
acknowledge crossing on the same edge. CORE_IDLE under scan, at other
than the nominal clocks, and across a ``presetn`` that cuts a commit or
BIST were not checked. The time from a stream that ends in triangles
without packets to CORE_IDLE 1 has no bound in the interface document,
and the runs printed 69 to 187 ns against a limit of their own.
