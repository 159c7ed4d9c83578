========================================================
Sign-off timing of the routed block (route-final2)
========================================================

The timing group of the sign-off command ran on the routed layout of
commit 606ea98 (die 296.46 x 197.64 um), with parasitics extracted by the
command, in both modes at SS, TT and FF. Every item passed. The lines
below are taken from its report.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 732 s
   PASS  electrical   13 of 13 items passed, 733 s
   PASS  slack        36 of 36 items passed, 736 s
           pass setup/func/SS: 0.029664 ns (at least 0), u_clip_engine.u_datapath.u_weight_mul.result[28]$_DFF_P_/QN to u_clip_engine.u_datapath.g_sum[3].u_add.s_sum[16]$_DF
           pass hold/func/SS: 0.023542 ns (at least 0), scan_in[0] to u_clip_engine.u_datapath.g_product[1].operand_b[17]$_DFF_P_/SI
           pass setup/func/TT: 0.15568 ns (at least 0), vtx_valid to u_intake.tri_ready_q$_DFF_P_/D
           pass hold/func/TT: 0.016834 ns (at least 0), scan_in[0] to u_clip_engine.u_datapath.g_product[1].operand_b[17]$_DFF_P_/SI
           pass setup/func/FF: 0.2044 ns (at least 0), ras_ready to u_output_queue.u_cg_main.u_icg/ENA
           pass hold/func/FF: 0.009865 ns (at least 0), tri_data[46] to u_intake.tri_second_entry[46]$_DFF_P_/D
           pass setup/shift/SS: 0.3351 ns (at least 0), rst_n to u_core_reset.sync_stage1$_DFF_P_/D
           pass hold/shift/SS: 0.023542 ns (at least 0), scan_in[0] to u_clip_engine.u_datapath.g_product[1].operand_b[17]$_DFF_P_/SI
           pass setup/shift/TT: 0.35792 ns (at least 0), rst_n to u_core_reset.sync_stage1$_DFF_P_/D
           pass hold/shift/TT: 0.016834 ns (at least 0), scan_in[0] to u_clip_engine.u_datapath.g_product[1].operand_b[17]$_DFF_P_/SI
           pass setup/shift/FF: 0.36897 ns (at least 0), rst_n to u_core_reset.sync_stage1$_DFF_P_/D
           pass hold/shift/FF: 0.009865 ns (at least 0), tri_data[46] to u_intake.tri_second_entry[46]$_DFF_P_/D
           note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 736 s

The SRAMs have typical-only views, so paths through them are estimates.
The whole sign-off run was not done on this layout; the other groups are
recorded in runs/signoff_groups.rst as they finish.
