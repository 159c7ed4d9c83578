==================================================
Clean build of the release inputs (route-final6)
==================================================

A clean clone at commit e3a93be, whose layout inputs equal those of
c2815d8, built the flow from the RTL to GDS at four threads (a local run
of the CI script at that commit). Its layout is not the
route-final5 layout on which signoff-final6 ran. This record says why, and
what moved.

1 Cause
=======

The stages of both builds were compared by the checksums of their
databases. Synthesis, the floorplan and every placement step up to the
detailed placement are identical. They part at ``3_place.odb``:

========================== ================================= =================================
Database                   clean build (route-final6)        working build (route-final5)
========================== ================================= =================================
3_5_place_dp.odb           308a1bed                          308a1bed, written 10:34:08
3_6_place_repair_timing    caeb213b                          caeb213b, written 10:33:02
3_place.odb                caeb213b, the repaired placement  308a1bed, written 10:34:10
========================== ================================= =================================

In the working build the stock flow remade the placement by itself. The
project's Makefile calls the stock flow once a stage, and the stock flow
remakes any earlier stage whose files are older than its own inputs by
date. When the placement had been repaired and copied to ``3_place.odb``,
the call for the clock tree found the stock placement steps out of date,
ran them again (with the same result) and copied the detailed placement,
without the repair, over ``3_place.odb``. A later call in a new checkout
over a copied build folder did the same again and gave route-final5's
routed-layout figures to the tenth of a ps (+7.6, +28.3, +199.2 and
+13.5 ps), which confirms the cause. route-final5 therefore lacks the
placement-stage repair. A clean build, which ``make`` gives from the
committed files, never finds a stage out of date, and gives route-final6.
The Makefile now calls the stock flow with the results of the earlier
stages held as they are (``make -o``), so a stage is redone only when the
content of its inputs changes.

2 Figures
=========

The flow's routed-layout check and final report of both layouts are given
below (SS setup, hold at SS and FF; the flow's extraction).

============================ ================ ================
Figure                       route-final6     route-final5
============================ ================ ================
setup WNS, SS                +6.4 ps          +7.6 ps
setup WNS, FF                +172.6 ps        +199.2 ps
hold WNS, SS                 +26.3 ps         +28.3 ps
hold WNS, FF                 +13.8 ps         +13.5 ps
unrouted nets                0                0
clock buffers                3,452            2,306
repair buffers               34,781           37,418
repair inverters             8,398            7,373
standard-cell area           27,872 um2       28,712 um2
detailed-route wire length   1,260,476 um     1,256,076 um
============================ ================ ================

The standard-cell area is 2.9% below the figure that signoff-final6
recorded, beyond the record check's 2%, so the placement and power figures
of runs/signoff.csv were renewed on route-final6 (run record-final6,
``--only placement,power --record``: cell area 27,872 um2, 238.6 mW at
full load) before the release run judged the record.

3 Lesson
========

A build folder whose files carry other dates than its sources (a copy, a
new checkout) let the stock flow remake stages in its own way without an
error. The release figures come from a clean checkout whose build folder
holds a copy of a clean build, with the Makefile fix in place.
