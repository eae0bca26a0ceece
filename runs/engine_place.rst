.. ----------------------------------------------------------------------------
.. engine_place.rst : engine floorplan, grid, scan and placement run
.. ----------------------------------------------------------------------------

==============================
Engine Floorplan and Placement
==============================

1. Design
=========

The engine's top (``gas_engine``) was taken from synthesis through floorplan, scan insertion and
timing-driven placement with ``make engine-synth engine-floorplan engine-place`` (make fragment
``flow/engine.mk``, 4 threads). Each stage reruns only when the content of its inputs changes; a
rebuilt floorplan that came out byte for byte the same left the placement alone. The figures of
sections 2 to 5 and 7 rest on the tile's own views in ``build/tile/views``, written from the routed
tile with its clock tree; the trials of section 6 ran on the tile's earlier views, written from its
placement. A stand-in abstract, built from the tile's floorplan of a synthesized
tile by ``flow/engine/standin_*.tcl``, served only the first trials and is used again only while
those views are missing.

All timing is at SS (0.63 V, 100 C) with the platform's wire RC, 5% derates, 10% on the SRAMs and
35 ps setup uncertainty, with an ideal clock, because the clock tree is not built at this stage.
The SRAM read access rests on a typical-only view, so figures through the SRAMs are estimates.

.. image:: engine_placed.png
   :width: 600

The picture shows ``build/engine/place.def`` with the placement density over the tiles and SRAMs,
as drawn by ``flow/engine/picture.tcl`` in ``make engine-place``.

2. Floorplan
============

2.1 Arrangement
---------------

The tiles stand in two rows of four, the south row R0 and the north row MX, so that every tile's
outer edge faces its band. Tile t stands in column t mod 4. Each tile owns a slot of its band, as
wide as the tile and the channel east of it. The west end holds APB, phase control, the residual
adder and the BIST controller.

The SRAMs of a slot are placed from the tile's bank pins, which the tile puts on its outer edge in
the order rank, sum bank 0, sum bank 1, with the update port east of them (tile placement record).
The rank macro (MY) and sum bank 0 (R0) face corridor A, centred below the gap between the rank and
sum-bank-0 pin groups. Sum bank 1 (MY) stands back to back with sum bank 0 and faces corridor B,
below the east half of its own pins and beside the update port. This is the plan's arrangement, and
the measured pins confirm it: placing the two sum banks face to face on one corridor was weighed,
but it would put the sum-bank-0 wires under the rank pins of the tile. All pins of the kit's SRAMs
lie on their west edge on M4 with supply stripes along x, so only R0 and MY occur. The sum macros
align with the rank macro's tile side, which keeps the accumulate loop's wires 8.4 um shorter than
an alignment on the die edge. The room west of the rank macro takes the crossbar input stage and the
stream registers below the tile's stream and crossbar pins; the room east of corridor B takes the
output queue below the update pins.

The slot's measured places are listed below, in um from the tile's west edge.

=========================== =================== =============================================
Item                        x (um)              Reason
=========================== =================== =============================================
Tile pins: rank bank        21.97 to 31.84      tile pin plan
Tile pins: sum bank 0       33.81 to 44.27      tile pin plan
Tile pins: sum bank 1       46.23 to 56.65      tile pin plan
Tile pins: update port      58.65 to 61.74      tile pin plan
Rank macro, MY              13.662 to 30.382    east (pin) edge on corridor A
Corridor A                  30.382 to 35.262    below the rank and sum-0 pin boundary
Sum bank 0, R0              35.262 to 43.622    west (pin) edge on corridor A
Sum bank 1, MY              43.622 to 51.982    east (pin) edge on corridor B
Corridor B                  51.982 to 56.302    4.32 um
Queue room                  56.302 to 76.896    20.59 um, below the update pins
=========================== =================== =============================================

2.2 Die size
------------

``flow/engine/die_size.py`` derives the die from the tile abstract, the SRAM views and the
synthesized netlist. A band is as tall as the rank macro and a 2.16 um gap to the tile, unless its
cells need more room: each band's cells (after scan, 15% repair growth and five hold buffers on
each SRAM input) must fit at 60% into the band beside the macros and the channels between its
tiles. A corridor holds the hold buffers of the inputs that it serves at 50%, plus a 0.54 um halo
on each side. The west end is a channel wide unless its cells need more. Tiles sit on a 0.432 um
grid in x so that their south pins stay on track, and the north row's origin sits where its M6
side pins stay on track. The derivation of this run is listed below.

=========================== ===================== =============================================
Dimension                   Value (um)            Derivation
=========================== ===================== =============================================
Tile                        65.232 x 64.800       tile abstract
Slot pitch                  76.896                tile + 12 um, down to the 0.432 um grid
Channel between columns     11.664                slot pitch - tile width
Channel between rows        12.000                largest that keeps mirrored pins on track
Corridor A / B              4.914 / 4.320         hold buffers of 218 / 144 inputs at 50%
Band by macros              44.160                rank 42.000 + gap 2.160
South band                  44.232                macros and gap on the 0.192 um grid; its
                                                  6,348 um2 of cells fit
North band                  45.288                macros and gap, to whole 2.16 um of rows;
                                                  its 5,519 um2 of cells fit
West end                    12.312                a channel (its cells need 3 um)
Core                        319.896 x 231.120     12.312 + 4 x 76.896; bands + 2 tiles + channel
Die                         322.056 x 233.280     core + 1.08 um margin
=========================== ===================== =============================================

The die of the plan's first estimate (about 340 x 240 um) shrinks because the tile came out at
65.2 um and the west end needs one channel, not 30 um.

2.3 Pins
--------

Lane t of both streams (132 pins) enters the south edge in front of tile t's column, so lanes t and
t+4 share a column. The north lanes are to cross the tiles on M7 to their link registers in the
north band (signals may use M2 to M7; routing is not run yet). APB, ``irq``, ``pclk``, the resets
and the 80 scan pins are on the west edge, and ``clk`` enters at the middle of the channel between
the rows, where its trunk runs east. Pins are on M4 (west) and M5 (south), placed by wire length
within these ranges after the first placement.

2.4 Regions
-----------

Placement regions hold each slot's own logic in its band: the tile's output queue, crossbar input
stage and SRAM wrapper with its collars, and the stream registers (both port registers of a column
in the south band, the link register in the north band). A west region holds APB, phase control,
the residual adder, BIST control and the pclk-side synchronizers. Only registers keep their RTL
names, so the unnamed logic joins a region when every member that it meets on a net of at most 16
pins belongs to that region; a slot's tile and SRAMs count as its own. The placer closes a region
to all other cells, so the regions are dropped after global placement and the repairs are free.
The hop registers of the band buses, the band control registers and the core reset synchronizer
stay free.

=========== ================ ============ ============ ======
Region      Cells            Area (um2)   Room (um2)   Use
=========== ================ ============ ============ ======
slot 0..3   4,811 to 4,832   1,053        2,137        49%
slot 4..7   4,003 to 4,022   918          2,218        41%
west        3,768            556          2,846        20%
=========== ================ ============ ============ ======

The remaining 3,298 unnamed cells and the other named ones are free.

Without regions (a first trial, on the tile's earlier views) the clk slack was +34 ps, but the
queues settled near the middle of the band (queue 0 centred in slot 2) and the north link registers
in the west end and the channels, against the plan of one stream register stage in each band.

3. Power Grid
=============

``flow/engine/pdn.tcl`` draws the grid listed below. M8 and M9 carry the bump mesh over the whole
core. M7 straps land on the tiles' M6 supply pins; M5 straps cross the SRAMs' M4 stripes and the
rows; M6 straps join M5 to M7 over the top's own cells.

======== ========= ======== ============================ ==============================
Layer    Width     Pitch    Position                     Joins
======== ========= ======== ============================ ==============================
M1, M2   0.018     rows     cell rows                    M2 to M5
M5       0.120     2.16     every 2.16 um                SRAM M4 stripes, M6
M6       0.288     5.40     every 5.4 um                 M7 (cut pitch 0.078)
M7       0.544     10.80    every 10.8 um                tile M6 pins (cut pitch 0.078), M8
M8       1.600     10.00    VDD y = 10k, VSS y = 10k+5   M9 (cut pitch 0.114)
M9       1.600     10.00    VDD x = 10k, VSS x = 10k+5   bumps
======== ========= ======== ============================ ==============================

VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, so each rail's
bumps are 50 um apart and two straps of their rail pass 5 um either side of every pad's centre.
``flow/engine/bumps.py`` reads the placed DEF and writes the sign-off feed points
(``build/engine/power_sources.toml``): three points along each M9 strap under each 16 um pad, 180
points under 30 VDD bumps and 144 under 24 VSS bumps. M8 and M9 get the extraction rules'
resistance (8.4e-3 and 8.9e-3), because the kit gives them none.

4. Scan
=======

After the floorplan 18,072 flip-flops were swapped to SDFHx* twins; the four flip-flops of the two
reset synchronizers were kept out. After the first global placement the chains were stitched by
place, one clock domain a chain, none ending on a synchronizer's first stage, as listed below.

======= ======= =========================== ================ =================================
Chains  Clock   Flip-flops a chain          Chain wire (um)  Order file
======= ======= =========================== ================ =================================
32..35  clk     4,455, 4,454, 4,454, 4,454  41,173           build/engine/scan_chains_clk.txt
36..39  pclk    64, 64, 64, 63              1,159            build/engine/scan_chains_pclk.txt
======= ======= =========================== ================ =================================

The stitch script is the shared one. The swap script was taken from a copy with two changes that
the engine needs and the shared one lacks (section 8).

5. Placement and Timing
=======================

The placement steps are timing-driven global placement (twice, around the chains and the pin
placement, density 0.70, without the placer's own buffering), port buffers, electrical repair, one
setup repair pass and legalization. The results are listed below.

==================================== ================================================
Figure                               Value
==================================== ================================================
clk WNS / TNS                        +96.7 ps / 0
pclk WNS / TNS                       +4,242.0 ps / 0
WNS after global placement           -2,939.0 ps (unbuffered wires)
WNS after electrical repair          -550.2 ps (core reset tree)
Own cells after placement            62,249 (18,558 repair buffers) and 11,326 taps
Own cell area                        11,147 um2 in 29,472 um2 of free core (38%)
Sign-off early run                   SIGNOFF PARTIAL, lock, placement, constrained,
                                     exceptions and sdc passed
==================================== ================================================

The clk paths are limited inside the output-queue block, not by a wire. The worst classes are
listed below (``build/engine/reports/place_paths.txt`` and ``place_endpoints.txt``).

=================================================== ========= ===================================
Path                                                Slack ps  Limit
=================================================== ========= ===================================
queue FIFO read pointer to the output register      +96.7     picker: head compare, round robin,
                                                              8:1 select of 41 bits, 614 ps logic
residual adder, second stage                        +114.3    logic, 873 ps
core reset to tile 4 ``upd_valid``                  +136.2    reset gate of the handshake, 131 um
SRAM mask, tile to macro                            +243.7    fanout of 2 mask bits to 64 pins
crossbar broadcast, band hop to queues              +316.3    wire across the north band
tile residual to band register                      +391.5    wire from tile 7
result hop, north link to south port                +426.7    wire over two tiles
BIST bus, band register to collars                  +526.2    wire across the north band
stream hop, south port to north link                +566.1    wire over two tiles
=================================================== ========= ===================================

An earlier netlist read APB data combinationally from ``paddr`` to ``prdata`` and ``pslverr``,
which missed by 279 ps (5 ns in and 5 ns out on a 10 ns clock leave no time for logic); the RTL now
registers the read data, and pclk meets with 4.2 ns to spare.

6. Decisions
============

Electrical repair alone left the core reset, which reaches every top register and the reset gates of
the port and tile handshakes from one synchronizer, as chains of slew buffers up to 1.2 ns long.
Their length changed from one placement seed to the next, and with them the clk WNS. One setup
repair pass with pins and logic kept rebuilds them. In an earlier trial, placing the synchronizer in
the middle of the die was worse (-399 ps against -59 ps), because the repair's trees, not the
distance, set the delay. The placer's own buffering added about 3,000 buffers for no better slack.
The trials are listed below (clk WNS in ps, with the tile views of this run).

================================================== ========================== ===============
Steps after the regions                            Seeds 1, 2, 3 (4)          Repair buffers
================================================== ========================== ===============
placer buffering, electrical repair                -167.6, -41.0, -175.8      not counted
                                                   (-488.7)
placer buffering, electrical and setup repair      +58.7, +83.2, +121.9       21,488
electrical and setup repair (this flow)            +98.7, +91.8, +44.6        16,243 to 18,668
this flow, pin grid fixed, earlier views           +77.4                      16,406
this flow, final views and RTL                     +96.7                      18,558
================================================== ========================== ===============

7. Cell Counts
==============

Each depth was synthesized from a copy of the package under ``build/engine/depth`` with
``XBAR_DEPTH`` changed, against the tile views of this run. Only depth 4 was placed; the other
placed counts scale its ratio (1.425) and are estimates. The routed tile holds 18,017 cells without
taps and fill (``build/tile/reports/final_cells.txt``), so eight tiles hold 144,136. The top is
counted after placement, before its clock tree and hold repair.

======= ============ ========== =============== ================ ==================
Depth   Own cells    Registers  Own area (um2)  Own cells placed Engine total
======= ============ ========== =============== ================ ==================
3       38,737       15,388     6,789           about 55,200     about 199,300
4       43,693       18,076     7,868           62,249           206,385
5       49,131       20,828     8,977           about 70,000     about 214,100
6       54,251       23,452     10,128          about 77,300     about 221,400
======= ============ ========== =============== ================ ==================

Depth 3 comes nearest to 176,000 and is still 13% over it. About 30% of the top's placed cells
are repair buffers on the long band, link and reset wires.

8. Faults and Open Points
=========================

The engine's constraints were fixed in two places. In shift mode the scan ports were named with a
wildcard inside the bus index (``scan_in[1?]``), which matches nothing in the sign-off timer, so
chains 10 to 29 had no port delay; the bits are now listed by a loop. In functional mode the scan
ports had only false paths and no delays, which the early run's ``constrained`` check failed on (40
inputs and 20 outputs); they now take the shift budgets on their chain's clock, with setup (not
hold) cut, because scan data carries nothing in that mode.

=========================================== ================ ================
Early run                                   Before           After
=========================================== ================ ================
constrained                                 14 of 19 items   19 of 19
inputs without a delay (func / shift)       40 / 20          0 / 0
=========================================== ================ ================

The shared swap script needs two changes for the engine, which this run took from a copy
(``make engine-place ENGINE_SCAN_SWAP=build/engine/scratch/common/scan_swap.tcl``): it refuses the
reset synchronizers' flip-flops even when they are excluded, because it records only excluded
DFFHQN cells as kept, and it refuses the SRAM macros, whose Liberty marks them sequential. With the
shared script as it stands, ``make engine-floorplan`` stops at the swap on
``u_apb_reset_sync.first_stage``.

The north row is mirrored, so its M4 side pins stand half a track off the grid while its M6 side
pins stay on track; a tile with side pins on one layer would keep all on track. The reset gates of
the handshakes (``in_ready = ready_q & rst_n`` and the port gates) put the core reset tree on timing
paths into the tiles' ready inputs, whose setup was 426 ps in the earlier tile views. Not run: the
clock tree, hold, routing, IR drop (the feed points are written but not analysed), the scan chains
in simulation, an equivalence check of the placed netlist, and a floorplan check of the engine's own
targets.
