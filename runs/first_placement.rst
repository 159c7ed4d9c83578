==============================================
First placements of the whole block
==============================================

The flow was first run on stand-in units, while the RTL was being written,
to debug the floorplan, pin, grid and scan scripts. It was then run twice on
the whole RTL of the working tree after commit c87b31f: once with PIPES = 3
and once with PIPES = 1, the value set after the first whole synthesis. Each
run went through synthesis, floorplan, global placement, scan stitching,
repair and detailed placement at the slow and fast corners, with the
833.33 ps core clock. The figures are placement estimates (no clock tree,
no parasitics) and rest on typical-only SRAM views, so they are estimates.

1 Stand-in run
==============

The stand-in run placed 108,583 cells in a 291.6 x 194.4 um die. The
floorplan check then failed the chains:

.. code-block:: text

   FAIL 16 scan chains stitched, each in one clock domain: chain 5 is
        clocked by clk, pclk; chain 6 is clocked by clk, pclk

The stitch script took the apb_clk flops from the timer by name, and the
timer's names of bit registers (``bist_fail_apb[0]``) lack the escapes of
the database's names, so 280 of the 295 apb_clk flops fell into the core
chains. The script now maps the timer's cells to database instances
directly. Chain 15 then held all 295 apb_clk flops and every chain was in
one domain.

2 Whole block
=============

The two placements of the whole block gave the figures below. The die of
each was derived from its own synthesis at 63% (see the floorplan
document).

============================ ============= =============
Figure                       PIPES = 3     PIPES = 1
============================ ============= =============
Cells after synthesis        222,789       121,988
Registers                    43,639        25,709
Synthesis slack estimate     -473 ps       -233 ps
Die (um)                     350.73 x      296.46 x
                             233.82        197.64
Cells after placement        239,380       131,532
Utilization after placement  68.7%         67.3%
Setup WNS at SS              -547.8 ps     -238.5 ps
Setup TNS at SS              -1,056 ns     -253 ns
Hold WNS (ideal clocks)      -12.0 ps      -10.1 ps
Final placement overflow     0.099         0.099
SLVT share of cells          n/a           17.7%
============================ ============= =============

A trial global route said of both that the design will route. Its most
crowded cell asked for 107% of what detailed routing fills with ease, and
none of the die asked for over 115%:

.. code-block:: text

   [INFO GRT-9041] The design will route. The tightest area, (246.2, 25.1)
   (248.5, 27.4) um, asks for 107% of what detailed routing fills with
   ease; 0% of the die asks for over 100%

The latest paths of both runs start at the setup pipe's triangle hold
registers (``tri_stage_q``) and end in the plane multipliers
(``u_plane.g_lane[*].u_left.p_product``). The miss is in the RTL, which
synthesis already reports, and not in the floorplan.

3 What was not checked
======================

The clock tree, routing and the fast-corner hold after the tree were not
run. The PIPES = 3 die was not taken further once PIPES = 1 was set.
