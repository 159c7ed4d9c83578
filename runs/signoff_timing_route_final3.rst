========================================================
Sign-off timing of the routed block (route-final3)
========================================================

The timing group of the sign-off command ran on the routed layout of
commit d1060de, at the frozen outline of 301.32 x 200.88 um, with
parasitics extracted by the command, in both modes at SS, TT and FF.
Every item passed. The lines below are taken from its report.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 826 s
   PASS  parasitics   3 of 3 items passed, 828 s
   PASS  slack        36 of 36 items passed, 831 s
           pass setup/func/SS: 0.020523 ns (at least 0), g_pipe[0].u_setup_pipe.u_plane.g_lane[1].operand[2]$_DFF_P_/QN to g_pipe[0].u_setup_pipe.u_plane.g_lane[1].u_left.p_
           pass hold/func/SS: 0.015687 ns (at least 0), u_output_queue.out_main[437]$_DFF_P_/QN to u_output_queue.out_skid[634]$_DFF_P_/SI
           pass setup/func/TT: 0.14986 ns (at least 0), ras_ready to u_output_queue.u_cg_skid.u_icg/ENA
           pass hold/func/TT: 0.01198 ns (at least 0), u_output_queue.out_main[437]$_DFF_P_/QN to u_output_queue.out_skid[634]$_DFF_P_/SI
           pass setup/func/FF: 0.19899 ns (at least 0), ras_ready to u_output_queue.u_cg_skid.u_icg/ENA
           pass hold/func/FF: 0.002454 ns (at least 0), scan_in[1] to u_clip_engine.u_datapath.g_product[1].u_mul.p_product[1]$_DFF_P_/SI
           pass setup/shift/SS: 0.31903 ns (at least 0), rst_n to u_core_reset.sync_stage1$_DFF_P_/D
           pass hold/shift/SS: 0.015687 ns (at least 0), u_output_queue.out_main[437]$_DFF_P_/QN to u_output_queue.out_skid[634]$_DFF_P_/SI
           pass setup/shift/TT: 0.34769 ns (at least 0), rst_n to u_core_reset.sync_stage1$_DFF_P_/D
           pass hold/shift/TT: 0.01198 ns (at least 0), u_output_queue.out_main[437]$_DFF_P_/QN to u_output_queue.out_skid[634]$_DFF_P_/SI
           pass setup/shift/FF: 0.36258 ns (at least 0), rst_n to u_core_reset.sync_stage1$_DFF_P_/D
           pass hold/shift/FF: 0.002454 ns (at least 0), scan_in[1] to u_clip_engine.u_datapath.g_product[1].u_mul.p_product[1]$_DFF_P_/SI
           note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 832 s

The SRAMs have typical-only views, so paths through them are estimates.
The clocks, sdc, constrained and exceptions checks of the group passed
too, so the whole timing group passed (SIGNOFF PARTIAL, 8 checks, 34
minutes at four cores). Clock-pin slew at TT was 32.9 ps at most (limit
60), and the core_clk port registers lay within 18.3 ps of the mean
arrival at SS (limit 41.7).

.. code-block:: text


   PASS  clocks       16 of 16 items passed, 2050 s
   PASS  constrained  19 of 19 items passed, 2051 s
   PASS  exceptions   3 of 3 items passed, 2051 s
   PASS  sdc          21 of 21 items passed, 2051 s
   SIGNOFF PARTIAL csu (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, r
