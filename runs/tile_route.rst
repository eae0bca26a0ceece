.. ----------------------------------------------------------------------------
.. tile_route.rst : tile clock tree, routing, fill and GDS run
.. ----------------------------------------------------------------------------

===========================
Tile Clock Tree and Routing
===========================

1. Design
=========

The placed tile (``gas_tile``) was taken through the clock tree, global and detailed routing,
fill and the GDS merge with ``make tile-cts tile-route tile-final tile-views`` (make fragment
``flow/tile.mk``, 4 threads). Each stage is one script and leaves its own database:
``build/tile/cts.odb``, ``global_route.odb``, ``route.odb`` and ``final/gas_tile.odb`` with its DEF,
netlist, SPEF and GDS. The stages after placement load the SS and FF libraries as two corners, so
setup is repaired at SS and hold at SS and FF in one session. A rerun from removed stamps gave
byte-identical DEF, netlist, GDS and views, and a second make ran nothing.

.. image:: tile_routed.png
   :width: 600

The picture shows ``build/tile/final/gas_tile.def`` as drawn by ``flow/common/picture.tcl`` in
``make tile-final``, with M1, M2 and the grid hidden. The clock, reset and scan enable pins stand
on the north edge, and the dark square is the keep-out.

2. Clock Tree
=============

The tree is built from the clock pin on the inner (north) edge with the settings listed below.
Clock wires are estimated on M5, whose resistance per micron is about a third of the platform's
clock estimate.

=============================== ================================================================
Setting                         Value
=============================== ================================================================
Root buffer                     BUFx12f_ASAP7_75t_L
Tree buffers                    BUFx4f_ASAP7_75t_L, BUFx6f_ASAP7_75t_L
Sink clusters                   30 registers, 30 um across
Clock slew limit in the flow    none (the Liberty limits)
Clock routing layers            M4 to M6
=============================== ================================================================

The scatter and apply clock gates (found by their cell, ``ICG*``) are held fixed 2.7 and 3.5 um
from the clock pin, first through global placement and again while the tree is built. The tree
that results is listed below, with the sign-off figures of the final layout.

=================================== ====================================================
Figure                              Value
=================================== ====================================================
Clock buffers                       124 (18.4 um2)
Tree latency at SS, placement       190.7 to 198.3 ps, 3,380 um of clock wire
Mean register arrival, SS, TT, FF   177.6, 128.0, 100.3 ps (sign-off)
Register skew, port register skew   10.0 ps, 4.8 ps (limit 58.8 ps)
Clock pin slew at TT                31.0 ps (limit 60 ps)
Largest register slew at SS         44.3 ps (placement estimate)
=================================== ====================================================

Five trees were built on the same placement and checked in sign-off. They are compared below.
Power is that of the sign-off power check on tile 0 of the engine bench, over the idle run and over
the scatter window of the workload run, with the bench's ``scan_out`` check taken out of a scratch
copy (sign-off record, section 2.3). Hold buffers are those of both repairs.

=================== ========== ========== ========== ========== ==========
Figure              First      Second     Third      Fourth     Final
=================== ========== ========== ========== ========== ==========
Gates from pin (um) 33.4, 62.1 3.5, 2.7   3.5, 2.7   3.5, 2.7   3.5, 2.7
Clock buffers       162        165        181        168        124
Latency at SS (ps)  182-187    192-198    211-214    194-198    191-198
Hold buffers        634        779        994        794        848
Setup at SS (ps)    +42.2      +30.9      +32.7      +27.9      +45.5
Hold at FF (ps)     +9.8       +13.4      +14.2      +14.1      +12.4
Clock slew, TT (ps) 31.5       29.8       28.6       21.7       31.0
Idle power (mW)     0.999      1.001      1.032      1.047      1.009
of it, clock        0.291      0.294      0.324      0.336      0.302
Scatter power (mW)  3.383      3.407      3.474      3.518      3.418
IR drop             0.252%     0.208%     0.186%     0.205%     0.217%
=================== ========== ========== ========== ========== ==========

The first four trees used BUFx4f to BUFx12f in clusters of 20 registers and 25 um. The first left
the gates free, and the tree builder moved the root buffer to the middle of the tile, the apply
gate beside it and the scatter gate to its registers at the west edge. The second held the gates
and gave the tree builder a slew aim of 60 ps, an option that OpenROAD's command lacks, so the flow
cannot keep it. The third set the same 60 ps as a clock path limit in the session, which also binds
the clock port's net from its BUFx2 driver: latency rose by 17 ps and hold repair took 200 more
buffers. The fourth set no limit, which gave edges far sharper than needed and the most clock
power. The final tree uses only the two smaller buffers, in clusters of 30 registers and 30 um.

Holding the gates at the root did not lower the measured power: the final tree spends 1% more
than the first in both windows. The likely cause is that the free registers (accumulate and
control) lie in the south-east, so a root at the north edge lengthens their trunk by about what it
saves ahead of the gates. This was not tested further.

3. Stage Figures
================

The figures below were printed by each stage of the final run (``build/tile/reports/STAGE_timing.txt``).
Slacks are worst slacks in ps, on placement estimates up to the tree, on global routes after it and
on extracted wires after detailed routing. The functional constraints hold ``scan_en`` at 0 in the
reports; repair runs with it free, so that shift paths get hold repair. Every TNS is 0 except where
given.

=========================== ========== ========== ========== ========== ======= ======
Stage                       Setup SS   Setup FF   Hold SS    Hold FF    Cells   Util.
=========================== ========== ========== ========== ========== ======= ======
Placement (ideal clock)     +31.2      .          +10.6      .          17,126  65%
Tree built, before repair   -2.5       +91.8      -39.4      -26.8      17,250  65%
After tree repair           +34.4      +106.9     +39.1      +14.5      17,881  66%
Global route, before repair +26.8      +110.5     +34.4      +10.8      17,881  66%
After global route repair   +26.8      +110.5     +39.2      +15.0      18,017  67%
Detailed route (extracted)  +33.9      +116.8     +33.7      +9.9       18,017  67%
Final, with fillers         +33.9      +116.8     +33.7      +9.9       18,017  67%
Sign-off (extracted)        +45.5      +133.8     +33.6      +12.4      18,017  66%
=========================== ========== ========== ========== ========== ======= ======

Before repair the tree left TNS of -2.5 ps (setup, SS), -4,449 ps (hold, SS) and -4,029 ps (hold,
FF). Repair after the tree inserted 712 hold buffers and repair after global routing 136 more, with
a hold margin of 15 ps over the constraints' 8 ps. Cells exclude taps and fillers. The flow's
utilization is of the whole core, keep-out included, and sign-off's of cell area alone.

4. Routing
==========

Global routing left 25% of every signal layer's tracks unused and ended with no overflow. Its first
routes overflowed on 432 tracks, which the router's own rounds cleared. The figures below are from
the final run.

=================================== ========================================================
Figure                              Value
=================================== ========================================================
Track use, M2 to M6                 19.7%, 33.6%, 30.9%, 29.4%, 23.9% (28.5% in all)
Overflow                            0
Tightest area                       (9.1, 46.7) to (11.4, 49.0) um, 88% of capacity
Detailed routing violations         0, and 0 after fill
Antenna violations                  0 (the kit's LEF has no antenna rules)
Wire length, vias                   81,977 um, 180,637 vias
Fillers                             41,146 (FILLER and FILLERxp5, LVT and RVT)
SLVT share                          0% (LVT 10.1%, RVT 89.9%)
=================================== ========================================================

Detailed routing starts only when setup at SS on the global routes is no worse than -25 ps. The
routing violations are counted by the router's checker, which found 35 markers after three cells of
a routed copy had been moved. The database and DEF are written before extraction. The GDS is merged
by ``flow/common/gds.py`` in KLayout with the platform's layer map, taking the cells from the kit's
GDS by their FOREIGN names so that they stay instances, and it fails if a placed cell comes in
without a drawn layout.

5. Views
========

The abstract and the three timing models are written from ``build/tile/final/gas_tile.odb``, one
session each. Each model is written with one corner loaded, from the final SPEF and the propagated
tree, with the functional constraints read without a driving cell. The kit has one set of
extraction rules, so one SPEF serves every corner. CI draws its own abstract from the placed
database, so CI still stops at placement.

6. Run Times
============

Each target was run alone from its stamps removed, on 4 threads, with the times listed below.

================== ========= ===========================================================
Target             Time (s)  Contents
================== ========= ===========================================================
tile-cts           8.4       tree, repair at SS and FF, legalization
tile-route         9.6       global route, repair, detailed route, antenna check
tile-final         7.4       fillers, final database, extraction, GDS merge, picture
tile-views         7.8       abstract and three timing models, four sessions
================== ========= ===========================================================

7. Not Run or Open
==================

The clock gates stand at the root as planned but save no power in these runs, and no tree was built
around a root nearer the free registers. The hold margin of 15 ps ended as 12.4 ps at FF in
sign-off, which flat timing at the engine may reduce by a few ps. The ``rtl`` check proves 8,803 of
8,931 points and rests the other 128 (apply's multiplier) on random runs. Power and IR figures rest
on a scratch copy of the engine bench. The views model the functional mode only.

8. Inner-Edge Pins and Gated Accumulate
=======================================

Two later changes rebuilt the tile from its floorplan. The 132 command, configuration, done and
residual pins left the west edge, where they had stood within 10 um of the outer corner on M4 and
M6 in turn, for the inner (north) edge on M3 and M5, west of the clock pin; only the eight scan
pins stay on the west edge, all on M6 (commit 5c27bad). The engine's global route had its
tightest spot at that corner, and the M4 pins had no access point in the mirrored north row. The
accumulate stages, read-data registers, adder and scatter multiplier were then given clock gates
of their own (commit 2f97c5b), and only the scatter and apply gates are held at the clock pin
(commit 5c45585). The floorplan check reads 652 pins on the south edge, 135 on the north and 8 on
the west. The stage figures of both layouts are listed below (``make tile-final``, 4 threads).

=========================== ============ ============ ============ ============ ======= ======
Layout and stage            Setup SS     Setup FF     Hold SS      Hold FF      Cells   Util.
=========================== ============ ============ ============ ============ ======= ======
Inner-edge pins, final      +48.3        +117.4       +31.4        +10.2        17,890  66%
Gated, after the tree       +33.5        +107.3       +36.8        +14.8        17,929  67%
Gated, global route         +25.0        +111.6       +38.5        +15.0        17,996  67%
Gated, final                +35.1        +116.1       +37.7        +13.6        17,996  67%
=========================== ============ ============ ============ ============ ======= ======

Both layouts routed with no violation and no antenna fault. The gated tile is the one signed off
(tile sign-off record, section 7).
