=========================================
Whole sign-off run (signoff-final4)
=========================================

The whole sign-off run of signoff/csu.toml ran on the layout of
route-final4, with the configuration of commit f688e3f, at three jobs. It
took 86 minutes, with under 22 GB of the machine in use, and ended as
below.

.. code-block:: text

   SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Excerpts
==========

The main items are given below, as the report printed them.

.. code-block:: text

   pass setup/func/SS: 0.011623 ns (at least 0), g_pipe[0].u_setup_pipe.u_vertex.u_rcp.result[4]$_DFF_P_/QN to g_pipe[0].u_setup_pipe.u_vertex.u_mul_y.p_product[8]$_DFF_P_/D
   pass hold/func/SS: 0.032203 ns (at least 0), u_clip_engine.u_datapath.g_product[2].operand_a[4]$_DFF_P_/QN to ...
   pass hold/func/FF: 0.013271 ns (at least 0), g_pipe[0].u_setup_pipe.u_plane.u_origin_packet.g_stage[1].value[12]$_DFF_P_/QN to ...
   pass setup/shift/SS: 0.33359 ns (at least 0), rst_n to u_core_reset.sync_stage1$_DFF_P_/D
   pass hold/shift/FF: 0.013271 ns (at least 0), ...
   pass slew/func/SS: 0 pins over; worst rebuffer3083/A 0.2189 ns (at most 0.32)
   pass port_skew/func/SS/core_clk: 0.011009 ns (at most 0.041667), ...; 0 of 1221 port registers over
   pass slew/func/TT: 34.532 ps (at most 60), g_pipe[0].u_setup_pipe.queue_tail[18]$_DFF_P_/CLK; 0 of 26236 pins over
   pass drop/VDD: 1.3376 % (at most 2.4), 9.36 mV at g_clipstore[4].u_ram.u_macro (120.51, 64.704)
   pass drop/VSS: 1.3381 % (at most 2.4), 9.37 mV at g_clipstore[3].u_ram.u_macro (120.51, 28.752)
   pass total: 226.6 mW on the run test=workload, mode func, corner TT
   pass rules: 0 violations
   pass opens: 0 of 173624 signal nets open
   pass deck: ran 258 rules; markers in .../drc/violations.txt
   pass outputs: 805 of 805 outputs proved equal to the RTL
   pass lines: 98.975 % (at least 90), 1834 of 1853 covered
   pass branches: 98.594 % (at least 90), 631 of 640 covered
   pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   pass final/test=bist,sram_fault=g_clipstore_2_: passes from seed1, seed2, seed3, ones

2 What the run left out
=======================

The notes of the report say what the checks did not cover, listed below.

* DRC ran the deck on 131 of the die's 651 windows, drawn by the command;
  the other windows were not checked. 458,084 markers lie in 14 rules that
  stock blocks break too, and are not judged.
* The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The SRAMs are black boxes
  taken as their LEF pins.
* The rtl check is not a full proof: 665 of 82,727 compare points, in the
  setup pipe's edge area, rest on 20,000 random cycles. Equivalence and the
  rtl check compare with scan_en and scan_mode at 0, and leave the 16 scan
  outputs out; the scan shift check covers them.
* The kit has no antenna rules, so the antenna check had nothing to judge.
* Power uses activity from a run without cell delays (no glitch power),
  and each SRAM's power is what Liberty and the 3 mW of the configuration
  state. Paths into the SRAMs rest on their typical-only timing views.
* Four mutants survived: bit 7:0 zero test of z in the classifier, one bit
  of the reorder free map, the intake clock-gate enable stuck on, and one
  bit of the admission's issue count (runs/mutants.rst).

The run used the power window of the whole workload run. From commit
9377d2b the window runs from the first input to the last packet, which
gives 230.7 mW and a drop about 2% higher in proportion.

3 Second run (signoff-final5)
=============================

The whole run was repeated at commit a437b3a, after the partial run's
arrival rate and the power window changed, and again ended SIGNOFF PASS
with 28 checks passed. Timing, DRC, routing, coverage and mutant figures
were equal to the first run's. Power over the workload window was
230.7 mW, and the drop 1.3476% on VDD and 1.3503% on VSS. The run wrote
runs/signoff.csv. Two further DRC draws (``--seed 2`` and ``--seed 3``),
of 131 windows each, found no judged violation.
