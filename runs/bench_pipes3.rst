=============================================
Throughput and latency at three pipes
=============================================

The unclipped rate at three pipes in Ganzhou-CSU, section 1, is scaled
from a one-pipe run. The sign-off goal takes the bench's rate times 3 and
divides by PIPES. Here the testbench's throughput and latency runs were
simulated on the RTL built with PIPES = 3, and with PIPES = 1 for
comparison. Every figure below comes from simulation of the RTL at commit
abab350, not from the layout, which holds one pipe. The RTL and the
testbench are those of abab350, and only the ``bench-pipes`` target was
added to the Makefile.

1 Build
=======

PIPES is a parameter of the package ``csu_pkg``. A parameter override on
the command line reaches only the parameters of the top module, and the
simulator refused ``-GPIPES=3`` with "no top has this parameter". The
target therefore writes a copy of ``rtl/csu_pkg.sv`` with PIPES set into
``build/bench_pipes<N>/`` and builds the bench from that copy and the
other RTL files, in the same way as the unit testbenches. The target fails
when a run exits with an error, prints ``BENCH FAIL`` or ends without
``BENCH PASS``.

The testbench took PIPES = 3 without a change. It reads PIPES from the
package for the printed figure and for the partial run's arrival rate,
and none of its constants assumes one pipe.

The runs were started from the project root as follows::

    make bench-pipes PIPES=3
    make bench-pipes PIPES=1

The PIPES = 3 run printed these lines:

.. code-block:: text

   throughput: FIGURE unclipped_tri_per_kcycle 1000.0000000000000
   throughput: FIGURE pipes 3
   throughput: FIGURE unclipped_latency_cycles 39
   latency: FIGURE unclipped_latency_cycles 42

Each target took about 2.3 s of wall time for the build and both runs,
with the simulator's build cache warm. The PIPES = 3 bench was also built
with Verilator, the simulator of the sign-off bench step, using the
command of the testbench document (Ganzhou-CSU testbench, section 2). The
build took 4 min 6 s on four threads and gave the same four figures.

2 Results
=========

The figures of both builds are given below. The rate is in triangles per
1,000 cycles and the latencies are in cycles. The scaled rate is the
sign-off goal's figure, and the limits are a rate of at least 1,000 and a
latency of at most 48.

======= ========= ============= ================== ============
PIPES   Measured  Scaled to     Latency,           Latency,
        rate      three pipes   throughput run     latency run
======= ========= ============= ================== ============
1       333.33    1,000         48                 42
3       1,000     1,000         39                 42
======= ========= ============= ================== ============

At three pipes the measured rate equals the scaled one, and no figure
misses its limit. Both runs ended with ``BENCH PASS``.

The rate window at three pipes holds 744 triangles in 744 cycles (edges
1,480 to 2,224), one acceptance on every edge. This is the most that the
triangle port can take, so the run shows that three pipes reach the
target but cannot show any margin above it. At one pipe the same window
spans 2,232 cycles (edges 1,721 to 3,953), one triangle every third cycle,
which is the rate of one pipe.

The largest latency of the throughput run falls from 48 to 39 cycles.
The bench sees only the ports, so it cannot show where the nine cycles
go. The likely place is the wait of accepted triangles for a free pipe,
which is shorter with three pipes. The latency run gives 42 cycles at
both counts.

3 What was not checked
======================

No synthesis, layout or timing was run with PIPES = 3, so its cell count,
area, slack and power are unknown. The rate cannot exceed one triangle a
cycle on this bench, as section 2 explains. The other runs of the bench
were not part of the target. Nine of them (every run but BIST with
planted faults) were run once on the same PIPES = 3 build and each ended
with ``BENCH PASS``, but none of their figures was compared with the
one-pipe build.
