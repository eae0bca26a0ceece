.. ----------------------------------------------------------------------------
.. engine_route.rst : engine clock tree and first routing run
.. ----------------------------------------------------------------------------

=============================
Engine Clock Tree and Routing
=============================

1. Design
=========

The placed engine top (``gas_engine``, ``XBAR_DEPTH`` 3, placed from the RTL of commit d249195)
was taken through the clock tree and into global routing with ``make engine-cts engine-route``
(make fragment ``flow/engine.mk``, 4 threads). Each stage is one script and leaves its own
database: ``flow/engine/cts.tcl`` writes ``build/engine/cts.odb``, ``global_route.tcl``,
``route.tcl`` and ``finish.tcl`` follow, and ``flow/engine/gds.py`` streams the final DEF with the
tiles' own GDS and the SRAMs as black boxes. The stages load the SS and FF libraries and the tile's
SS and FF timing models as two corners, so setup is repaired at SS and hold at SS and FF in one
session.

The clock tree met timing at both corners. Global routing then ended with 42,388 tracks of
overflow, and the flow stopped there as it must: there is no detailed route, fill or GDS of the
flow's own. Sections 4 to 6 give the causes, the trials made on them and what they leave to the
floorplan and to the tile. The picture ``runs/engine_routed.png`` is not made, because no routed
layout exists.

All timing below is on placement estimates (clock wires at the M5 value) with 5% derates, 10% on
the SRAMs and the constraints' uncertainty. The SRAM read access rests on a typical-only view, so
figures through the SRAMs are estimates.

2. Clock Tree
=============

2.1 Structure
-------------

The tree builder ran from the ``clk`` pin on the west edge at the middle of the channel between the
rows, and from the ``pclk`` pin on the west edge. The settings are listed below.

=============================== ==============================================================
Setting                         Value
=============================== ==============================================================
Root buffer                     BUFx16f_ASAP7_75t_L
Tree buffers                    BUFx4f, BUFx6f, BUFx12f (LVT)
Sink clusters                   30 registers, 30 um across
Clock wire estimate             M5, about a third of the platform's clock value per micron
Clock routing layers            M4 to M7
Tile insertion delay            from the tile's SS and FF models (max_clock_tree_path)
SRAM clock buffers              BUFx12f, one per SRAM, fed two levels above the nearest leaf
=============================== ==============================================================

The tree that came out follows the plan. The root buffer stands at the pin, and its trunk runs east
along the row channel through buffers at x = 126, 176, 226 and 277 um. Each tile's clock pin, on its
inner edge, hangs from a channel buffer four or five levels down, one buffer feeding the two tiles
of a column across the channel. The band and west-end registers hang nine or ten levels down,
through the column channels and the bands. Because the tiles' models carry about 180 ps of
insertion delay, the builder brings their pins in early, so that the tiles' own registers and the
top's are clocked together.

The SRAM clock pins were taken off the net before the tree was built, since the builder would
otherwise put them on one tree with the tiles' pins and clock them far ahead of the registers that
drive their inputs. After the tree, each SRAM received a buffer of its own beside its clock pins,
fed from the register tree two levels above the leaf buffer nearest to the pins
(``build/engine/reports/cts_sram_clocks.txt``). The first trial hung the pins on that leaf net
itself. With 25 fF on each SRAM clock pin, the leaf slowed, and with it the registers on it, as
listed below (trials on the placement of the previous RTL, otherwise the same flow).

================================= =================== =================== ===============
SRAM clock                        SRAM arrival, SS    Registers, SS       Hold buffers
================================= =================== =================== ===============
On the nearest leaf net           423 to 520 ps       361 to 480 ps       11,439
Own buffer, two levels up         331 to 381 ps       361 to 409 ps       6,674
================================= =================== =================== ===============

With the SRAMs clocked a little ahead of their driving registers, only 16 SRAM inputs had less
than 15 ps of hold slack at FF before repair, where the leaf nets had left 1,181 failing. Setup at
SS after repair rose from +31.5 to +122.4 ps in that trial, because the read path gains what the
write path gives up.

2.2 Balance
-----------

The balance of the flow's run is listed below (``build/engine/reports/cts_balance.txt``, late
arrivals at SS on placement estimates). The tile's model gives 177 to 190 ps from its clock pin to
its registers at the slews seen here.

=================================== ==================================================
Figure                              Value
=================================== ==================================================
clk sinks, clock buffers            15,275 sinks, 1,377 buffers, depth 4 to 10
pclk sinks, clock buffers           257 sinks, 13 buffers, depth 3, 95.4 to 96.9 ps
SRAM clock buffers                  24
Top register arrival                367.0 to 411.5 ps, mean 382.2 ps (15,267 registers)
Tile clock pin arrival              180.6 to 195.1 ps
Tile registers (pin and model)      about 358 to 385 ps
SRAM clock pin arrival              323.3 to 385.1 ps
Clock wire (tree builder)           45,554 um for clk, 333 um for pclk
Largest register slew (builder)     46.0 ps
=================================== ==================================================

3. Stage Figures
================

The figures below were printed by each stage of the flow's run (``build/engine/reports/STAGE_timing.txt``).
Slacks are worst slacks in ps. Cells are the top's own, without taps, fillers, tiles and SRAMs, and
utilization is the flow's figure over the whole core, tiles and SRAMs included. Every TNS is 0
except where given.

=========================== ========== ========== ========== ========== ======= ======
Stage                       Setup SS   Setup FF   Hold SS    Hold FF    Cells   Util.
=========================== ========== ========== ========== ========== ======= ======
Placement (ideal clock)     +78.0      .          .          .          58,066  73%
Tree built, before repair   +26.2      +337.4     -72.6      -41.5      59,480  74%
After tree repair           +31.7      +359.7     +34.4      +13.4      63,791  74%
Global route                overflow   .          .          .          63,791  .
=========================== ========== ========== ========== ========== ======= ======

Global routing stopped on 42,388 tracks of overflow (section 4), so no later stage ran and there is
no routing violation count.

Before repair the tree left hold TNS of -4,179.7 ps at SS and -11,479.3 ps at FF, on 6,002
endpoints. Repair inserted 6,152 hold buffers, took out 2,559 buffers of the placement's, added 736
and resized 27,171 cells. In the trials, five in six of the endpoints short of the hold margin at FF
were scan inputs of flip-flops that follow each other in a chain, and most of the rest the stream
port registers, whose input delay counts from the mean clock arrival. The repair also rebuilt 259 cones of logic, which the equivalence check then proved
(section 7). The functional constraints hold ``scan_en`` at 0 in the reports, and repair runs with
it free, so that shift paths get hold repair.

4. Global Routing
=================

Global routing on M2 to M7 with a quarter of each layer's tracks held back ended with overflow,
and the script stopped on it (GRT-0116). The router's own figures are listed below
(``build/engine/logs/global_route.log``).

======== ============ ========== ======== ============
Layer    Tracks       Demand     Use      Overflow
======== ============ ========== ======== ============
M2       731,468      191,110    26.1%    4,015
M3       1,003,625    481,716    48.0%    5,237
M4       752,338      305,689    40.6%    4,342
M5       850,517      380,930    44.8%    2,484
M6       649,406      373,219    57.5%    23,010
M7       1,205,248    414,670    34.4%    3,300
All      5,192,602    2,147,334  41.4%    42,388
======== ============ ========== ======== ============

The first routes overflowed on 259,943 tracks and the router's rounds brought that to 36,829 on
23,565 gcell edges. The congestion report's overflow (37,899 tracks over its gcells, counted
apart from the layer totals above) is spread as listed below.

=============================== ==================== ===============
Area                            Direction            Overflow
=============================== ==================== ===============
South band                      along the band       17,719
Column channels                 across the rows      6,807
North band                      along the band       4,877
Row channel                     along the channel    2,551
South band                      across the band      2,183
Tile edges, west end, other     both                 3,762
=============================== ==================== ===============

Three causes were found.

The bands have too few tracks along them. A rank macro stands 42 um tall in a band of 44.2 um,
and the SRAMs close M1 to M4, so at each rank macro the wires along the band have M6 over the macro
and M2, M4 and M6 in the 2.2 um gap to the tile. That is about 740 tracks before any margin. On the
placement of the previous RTL, the nets with pins in the south band that span a cut across it
numbered 600 to 1,040 at every cut from x = 80 to 280 um, and 710 to 830 over the rank macro of
slot 1. Most of them are short (633 of 684 at x = 115 um span under 50 um): the band bus into the queue FIFOs, the BIST multiplexers at the
macro pins, the stream port registers and their buffers.

The column channel between tiles 0 and 1 (and 4 and 5) is crowded with cells that no placement
region holds. About 3,100 cells stood in it, among them the band hop registers of the crossbar
(328 flip-flops of ``u_xbar.g_band[*].g_source[*].update``) and 141 ``band_residual_q``
flip-flops. The router reported that 1,391 nets must cross the edge of that channel, where it
counts 929 tracks.

The tile's west-side pins (configuration, residual, command, 132 of them) stand within 9.6 um of
its outer corner, on M4 and M6 in turn. At tiles 1 and 5 that cluster is the tightest spot of the
die (350% of what detailed routing can fill at (90.1, 51.3) um).

5. Trials
=========

The trials below were each run from placement (or from the floorplan where marked) through the
tree and global routing, in scratch copies of the flow under ``build/engine/work``, on the
placement of the previous RTL. None ended without overflow. The overflow is the router's total at
the end, with a quarter of the tracks held back unless noted.

=================================================== ========== =========================================
Change                                              Overflow   Note
=================================================== ========== =========================================
None (previous RTL)                                 36,599     350% at (90.1, 51.3) um
Tracks held back: M2, M3 25%, M4 to M7 10%          17,615     13.8% of the die over capacity
M2, M3 25%, M4, M5 15%, M6, M7 none                 10,693     14.5% of the die over capacity
Soft blockages over the column channels             49,926     cells moved to the row channel,
                                                               595% at (90.1, 122.0) um
Soft blockages over all channels                    .          placement fails: the regions leave the
                                                               free cells no rows (GPL-0303)
Routability-driven global placement                 59,743     .
Band gap 6.48 um in place of 2.16 (floorplan)       31,386     die 322.1 x 241.9 um
Band gap 10.8 um (floorplan)                        36,005     die 322.1 x 250.6 um
Hop and band registers in their slots' regions      53,711     channel cleared, bands fuller
Both of the last two, gap 6.48 um                   39,297     16,095 with M2, M3 20% and M4 to M7 5%
=================================================== ========== =========================================

A taller band relieves the bands (the south band's overflow along its length fell from 16,225 to
8,396 at 6.48 um) but not the column channel, and putting the hop registers into the bands relieves the
channel but fills the bands. No trial came near a route without overflow, so the floorplan needs
more than one of these changes together. The band height, the regions and the tile's side pins are
set by the floorplan and the tile, not by these stages.

6. The Mirrored Row
===================

A detailed route of a global route that was let through with overflow (a scratch trial) stopped at
once with DRT-0073: 280 pins of the north tiles have no access point. These are the M4 pins on the
tiles' west side (70 a tile). The tile puts its side pins on M4 and M6 in turn, and no origin of the
mirrored north row puts both layers on their tracks, because the two track grids do not agree
under the mirror (the placement record already notes the half track). The router's
``-spread_off_track`` did not reach them either. ``flow/engine/route.tcl`` therefore lays a second
M4 track pattern, half a pitch over, across the height of the north row before detailed routing.
With it the same trial routed. Its violations went from 63,062 after the first pass up to 134,982
and down to 21,004 at the seventh, and a new start had come back to 56,450 when it was stopped. The pattern was tried only in that trial. A tile with its
side pins on one layer (M6 keeps them on track in both rows) would make it unneeded.

A second scratch trial let global routing through with overflow and ran the stage's repair on the
detoured routes (``build/engine/work/relaxed``). Setup at SS fell to -325.4 ps on the routes, and
electrical repair then added 79,830 buffers (16,429 long wires and 20,560 nets over the tiles that it
wanted sharper), ending at 124,758 cells and -637.6 ps. The route stage's entry check refused it,
as intended.

7. Sign-off
===========

The first whole sign-off run had no routed engine to read. It was run on the flow's last database
(the tree, repaired, with fillers added and streamed with the tiles) and is recorded, with the
configuration entries that it tested, in the engine sign-off record.

8. Run Times
============

Each stage ran on 4 threads with the times listed below, on a machine that was running other work.

================== ========= ===========================================================
Target             Time (s)  Contents
================== ========= ===========================================================
engine-cts         about 35  tree, SRAM clock buffers, repair at SS and FF, legalization
engine-route       56        global route, stopped on overflow
================== ========= ===========================================================

The call of ``make engine-cts`` took 94 s in all, because the RTL had changed since the last
placement and synthesis, floorplan and placement ran again first.

9. Not Run or Open
==================

Not run by the flow: repair on global routes, detailed routing, the antenna check, fill, the final
database, extraction, the GDS of a routed engine and its picture. The merge of the GDS was run on
the unrouted layout, where the tile cell came out identical to the tile's own GDS (146 cells below
it, no shape differing) and the SRAMs as empty black boxes. The M4 track pattern of section 6 and
the per-corner reading of the SPEF that the final report may need are untested on a routed engine.
The hold margin of 15 ps was set for placement estimates and is unproven on extracted wires here.
The tile's timing model and abstract are those written from the routed tile before its last
rebuild.
