=====================================
First whole synthesis and PIPES
=====================================

The whole RTL was synthesized at the slow corner with LVT and SLVT cells
(SLVT priced at 0.15 of leakage, as in the setup pipe's own run), an
833.33 ps core clock and a 5 ns APB clock, once for each PIPES value. The
figures are the synthesis estimate with wires, clock tree and port buffers,
before layout. The RTL was that of commit c87b31f with the order units as
they stood in the working tree.

1 Cells per unit
================

Each unit was also synthesized alone with the same settings. The counts
are given below.

==================== ======= ========= ======= =========
Unit                 Cells   Registers Slack   Plan
==================== ======= ========= ======= =========
csu_intake           5,322   1,347     +22 ps  5,000
csu_classifier       6,196   1,377     +9 ps   6,000
csu_clip_engine      38,111  9,392     +5 ps   14,000
csu_reorder          4,364   798       +3 ps   5,000
csu_setup_pipe       54,127  9,766     +6 ps   25,000 to 35,000
csu_output_queue     9,356   2,072     +8 ps   6,000
csu_apb_regs         1,948   554       +293 ps 4,000 with
csu_mbist            2,214   65        +137 ps the line below
==================== ======= ========= ======= =========

The SRAM wrappers' BIST multiplexers and the unit clock gates make up the
rest, about 2,900 cells.

2 Whole block
=============

The whole block gave the counts below for each PIPES value.

====== ======== ========== =============
PIPES  Cells    Registers  Worst slack
====== ======== ========== =============
1      125,481  25,369     -42 ps
2      178,384  35,144     -126 ps
3      234,001  44,919     -112 ps
4      291,187  54,694     -114 ps
====== ======== ========== =============

PIPES = 1 comes nearest to the planned 80,000 cells and was set in the RTL
package. The planned size in the specification was corrected to about
125,000 cells. The latest paths of every build start at the setup pipe's
triangle hold registers and end in the plane multipliers.

3 Cause
=======

The operator count of the plan was right, but its cell estimate per
operator was not. In ASAP7 an FP32 multiplier with its two pipeline stages
takes about 1,400 cells, an adder about 900 and a correctly rounded
reciprocal about 3,400. The setup pipe needs 16 multipliers, 9 adders and 2
reciprocals at one triangle every three cycles, and the clip datapath 4
multipliers, 8 adders and a reciprocal at one vertex every two cycles.
Every flip-flop of the library has an inverted output only, which adds an
inverter to many register bits.

4 Consequences
==============

With one pipe the block accepts one triangle every three cycles, so the
throughput goal, which is scaled to three pipes, is 1,000 only when the
pipe is never idle. At 125,000 cells the block is above the size at which
the sign-off command was seen to fit this machine in one level (about
110,000), which is a risk for the whole sign-off run.
