======================================================
Router violations at a mirrored register file
======================================================

The first detailed routes of the whole block left hundreds of violations,
all on one vertical line: the pin edge of the west column of the clip
store, whose three register files were mirrored (MY) so that their pins
faced the loop logic in the channel.

1 Findings
==========

Every violation of the first routed layout lay at x = 98.2 to 98.4 um,
the east edge of the mirrored column. The router's report named signal
nets against VDD and VSS on M4:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:_028095_ net:VDD
   	bbox = (98.2720, 12.5520) - (98.2930, 12.5760) on Layer M4

The register file keeps M4 free for 0.1 um inside each side edge, and its
M4 supply bars end 48 nm from the edge. Mirrored, that strip lies behind
the pins, and the router reached the pins from inside it, against the
bar ends. The mirrored position-cache and packet-pool macros, whose M4
obstruction covers the whole macro, routed clean.

2 Trials
========

Each trial was taken from placement through detailed routing. The
results are given below.

============= =================================================== ==========
Run           Change                                              Violations
============= =================================================== ==========
route-fix1    mirrored west column (first layout)                 359
route-fix2    pin edge set to a fixed phase of the M3 grid        1,105
route-fix3    M4 obstruction over the strip behind the pins       2,105
route-fix5    west column rotated by 180 degrees                  357
route-fix4    both columns unmirrored, pins facing west           0
============= =================================================== ==========

The phase and the obstruction made matters worse: the router shorted
into the obstruction instead of leaving the strip. The layout now uses
unmirrored clip-store and descriptor macros, and the loop logic sits west
of each column. The timing of the clip loop was not yet judged on the
routed layout.
