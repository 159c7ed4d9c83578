====================================================
Routed block with the filled mesh (route-final4)
====================================================

The layout was rebuilt at commit e0aa8e4 after the changes that the first
sign-off of the layout called for: the clip-engine buffer as one register
an entry, M8 and M9 filled with alternating 2 um straps, and M7 straps of
0.544 um at twice the pitch. The flow ran at four threads, at which it
repeats exactly: a second run from the floorplan gave the same database
hash at every stage.

1 Repair on the routed layout
=============================

The narrower M7 straps left the setup paths of the setup pipe about 1 ps
short at SS, and routing took hold from the scan-input paths at FF, both
by the flow's own extraction. A stage after detailed routing now extracts
the routed wires, repairs both, and routes only the nets of new, moved or
resized cells again. Its lines are given below.

.. code-block:: text

   ECO before  slow  setup     -1.1 ps  hold     15.5 ps
   ECO before  fast  setup    189.7 ps  hold     -1.9 ps
   ECO: 6080 nets routed again
   ECO after   slow  setup      3.9 ps  hold     32.4 ps
   ECO after   fast  setup    189.7 ps  hold     13.4 ps

The router ended with no violation and no unrouted net, and the
routed-layout check of CI passed (setup +3.8 ps SS, hold +13.4 ps FF).

2 Clock tree
============

The clock report reads the arrivals at SS without derates. Every register
lies within the tree's bound of the mean, but four SRAM clock pins miss the
planned lead of 40 ps by more than 20 ps. The clip store's six pins lie
within 9 ps of each other.

================================== ========== ==============
Figure                             Value      Target
================================== ========== ==============
utilization                        70.1%      reported
core_clk insertion, min to max     283.9 to   reported
                                   317.3 ps
core_clk registers from the mean   18.7 ps    at most 30 ps
apb_clk registers from the mean    2.0 ps     at most 30 ps
clip-store lead                    34.4 to    40 +- 20 ps
                                   43.4 ps
SRAM lead outside the band         17.5, 61.6, 40 +- 20 ps
                                   62.8, 84.8
                                   ps
================================== ========== ==============

The taps are chosen after the tree from estimated wires, and the misses
are on packet-pool and position-cache pins. Why their routed arrivals
moved by up to 45 ps from the estimate was not analysed. Sign-off timing
judges the paths into the SRAMs; the lead is a target of the plan and
stands in signoff/pending.
