.. ----------------------------------------------------------------------------
.. engine_layout.rst : engine floorplan fixes, routing to GDS and ECO
.. ----------------------------------------------------------------------------

=====================================
Engine Routing to GDS, Second Attempt
=====================================

1. Design
=========

The first attempt stopped at global routing with 42,388 tracks of overflow (engine clock tree and
routing record). This record follows the engine from that floorplan to a routed, filled and
streamed layout with ``make engine-final`` (make fragment ``flow/engine.mk``, 4 threads), and the
trials that led there. Each trial changed what the one before it showed to be the cause, and was
judged at global or detailed routing before the next. The layout that lands is that of commit
4ecf598 with the RTL of commit 44ee9d6: the routed engine of section 3, repaired on its extracted
wires by the ECO stage (section 5), with bump rows over both bands and the core reset
synchronizer clocked one level early (section 6).

All timing below is the flow's own, at SS and FF with 5% derates, 10% on the SRAMs and the
constraints' uncertainty. The SRAM read access rests on a typical-only view, so figures through
the SRAMs are estimates.

2. Global Routing
=================

The runs that decided the floorplan are listed below. The overflow is the router's total at the
end of global routing; a run that ends with at most one gcell edge short of tracks passes the
stage.

=============================================================== ============ =====================
Change                                                          Overflow     Note
=============================================================== ============ =====================
None (floorplan of d249195, rebuilt here)                       42,388       as recorded before
Tile command, configuration and residual pins on the inner      12,875       row channel and
edge; their band registers in the channel between the rows;                  first column channel
hop registers in their column's slot; band cells planned at                  now the hot spots
45% and placed at 0.55; tracks held back 25% on M2 down to
10% on M6 and M7
Regions dropped before the second global placement; 5% held     1 gcell edge passes, setup +24.8 ps,
back in the channel between the rows                                         hold +9.9 ps
=============================================================== ============ =====================

The first change took the 132 side pins of each tile out of the cluster at its outer corner,
which had been the tightest spot of the die (350%), and put them on the channel that both rows
share. Its congestion map then showed the row channel (3,883 tracks) and the channel between tiles
0 and 1 (about 2,300), where 1,294 cells of logic that no region held had gathered, because every
other part of the core was closed to them by the slot, channel and west regions. Dropping the
regions before the second placement let those cells spread over the bands, and the picture of the
placed engine shows an even density. The channel between the rows holds few cells, so its tracks
are given to the routes along it.

3. Detailed Routing
===================

The runs that decided the detailed route are listed below.

======================================================== ========== ===============================
Layout                                                   Faults     Where
======================================================== ========== ===============================
Global route of section 2, last row                      68         one spot: the mouth of slot 7's
                                                                    first corridor, north band
Gap under the rank macros 6.48 um (was 2.16)             0          setup +61.7 ps, hold +8.4 ps
Gated RTL of 44ee9d6, tool noise cures off, early        714, then  the pin edges of every second
reset synchronizer clock (section 4)                     536 after  sum macro
                                                         repairs
Soft placement blockage 1.08 um in front of each pin     688        the same edges
edge
Each SRAM's pin edge a quarter to three quarters of an   24, then 0 scattered; two repair rounds
M3 pitch from the first track outside it                 after      cleared them
                                                         repairs
======================================================== ========== ===============================

In the north band the rank macro stood 3.2 um from its tile, and the routes along the band had only
that gap below M6, which left 68 faults at one corridor mouth. The gap is now at least 6.48 um in
both bands, and the die grew to 322.1 x 241.9 um.

After the clock gating of the top, 665 of the 688 faults stood at the pin edges of the second sum
macros, and none of more than a few at any other macro. Those edges stood a fifth of an M3 pitch
from the first M3 track outside them, where the others stood a quarter to three quarters of a
pitch away; the earlier clean route had its second sum macros one site further east. The floorplan
now moves a macro by one site, away from its neighbour, when its pin edge falls outside that range
(``flow/engine/die_size.py``). The soft blockage, which did not help, was taken out again.

The route stage's repair rounds take the wires off every net that a fault names and route those
nets again. On the crowded corridor mouth of the first row above a round did not lower the count
(68, then 82), and on the last layout two rounds took 24 faults to 0.

4. Timing on the Gated RTL
==========================

With the top's clock gating, repair on the global routes ended at -60.2 ps setup at SS (-219.8
ps total), and the route stage's entry check refused it. Every failing path ran from the core
reset synchronizer through its reset tree of about a nanosecond, to the band copies, the residual
reduction and the ``result_valid`` port gating. The layout tool's repair had buffered that tree,
the block inputs and every wire over the tiles against switching neighbours, which no limit of
the specification asks for: 23,000 buffers, and the reset tree a chain of slew buffers. Two fixes
followed together. The layout tool's noise cures are off (``tools/layout_setup.tcl``), and the
synchronizer's two stages hang on the clock net two levels above their leaf, which clocks them
about 80 ps ahead of the registers that the reset reaches (``flow/engine/cts.tcl``).

=================================== ============ ============ ============ ============ =======
Run and stage                       Setup SS     Setup FF     Hold SS      Hold FF      Cells
=================================== ============ ============ ============ ============ =======
Gated RTL, global route repaired    -60.2        +268.2       +31.2        -4.2         83,851
Both fixes, global route repaired   +94.5        +352.6       +38.5        +15.0        58,792
810247c, tree repaired              +38.2        +345.5       +37.3        +13.7        53,775
810247c, global route               +101.5       +353.0       +39.8        +15.0        60,179
810247c, detailed route             +103.4       +380.8       +41.9        +11.8        60,179
Landing layout, tree repaired       +67.2        +345.6       +33.4        +14.1        55,071
Landing layout, global route        +28.9        +341.3       +38.4        +14.9        61,532
Landing layout, detailed route      +45.5        +349.0       +40.9        +11.6        61,532
Landing layout, ECO                 +45.5        +349.0       +40.7        +8.4         61,540
=================================== ============ ============ ============ ============ =======

Cells are the top's own, without taps, fillers, tiles and SRAMs. The landing layout uses 71% of
the core with tiles and SRAMs. Its grid moved with the bump rows (section 6), so its placement
differs from that of 810247c, and so do its figures.

5. ECO on Extracted Wires
=========================

The first whole sign-off of the routed engine found 22 pins over the slew limit of 320 ps at SS,
the worst 607 ps, on long nets from band registers (``band_fail_q``, ``band_done_q``) and from hold
buffers that repair had placed after the last electrical repair on estimates. The new stage
``flow/engine/eco.tcl`` runs between routing and the fillers: it reads the route's extraction,
repairs slew and load, legalizes, takes the wires off every net whose pins changed or whose cells
moved, and routes them again with the route stage's repair rounds. On the layout of 810247c it
inserted 7 buffers, changed 14 nets, routed with no fault, and left no pin over a limit in the
flow's own extraction. The first version also ran the mirroring step, which turned 4,383 cells and
rerouted 9,345 nets for nothing; it was taken out.

The same run had 10 register clock pins at 126 ps against 60 ps at TT, all on one leaf of the
gated residual reduction, whose gate stood at the west end while the placer had drawn its
registers into the channel between the rows. The stage therefore also splits every clock leaf
with a pin over 72 ps at SS: the far half of its registers moves to a copy of the leaf buffer,
fed from the leaf's own input and placed among them. On that leaf the worst clock pin slew at TT
fell to 48 ps. On the landing layout the stage split one leaf (3 of 7 registers), changed 22
nets and routed them clean, at a cost of 3.2 ps of hold at FF.

6. Bump Rows and the Reset Synchronizer
=======================================

The first routed sign-off read 2.34% of VSS drop at the south band's SRAMs, whose nearest VSS
bump row stood 24 um away at the band's upper edge, while a VDD row crossed the band. The rows of
both rails now stand symmetric about the die's middle, at the same 50 um pitch, so that each band
has a row of each rail (``flow/engine/pdn.tcl``, ``flow/engine/bumps.py``); the next run read
1.61%. That run then found the core reset synchronizer, a port register of ``rst_n``, clocked 70
ps ahead of the port registers' mean against a window of 58.8 ps. With the noise cures off the
reset paths had +150 ps, so the synchronizer now hangs one level above its leaf, not two.

7. Not Run or Open
==================

Detailed routing was judged by the router's own checker and the sign-off command, not by a deck of
the project's. The ECO's slews are the flow's extraction; the sign-off run on the ECO layout is
recorded in the engine sign-off record. The tree's balance against the tiles' registers is judged
by the project's flat timing (own checks record), not here.
