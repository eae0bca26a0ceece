.. ----------------------------------------------------------------------------
.. plan.rst : implementation plan, floorplan, clocking and budgets
.. ----------------------------------------------------------------------------

================================
Quilting-GAS Implementation Plan
================================

1. Design
=========

The engine runs one PageRank iteration over 4,096 vertices in the ASAP7 kit at 850 MHz. It is
built from eight copies of one hardened, logic-only tile (``gas_tile``, 512 vertices each) and a
top level (``gas_engine``) that holds the 8x8 crossbar, 24 SRAM macros, APB registers on their own
clock, phase control, the residual reduction and memory BIST. Ports, registers and behaviour are
specified in the interface specification. This document gives the implementation: levels,
pipelines, floorplan, clocking, power and the budgets that follow from them.

2. Levels and Names
===================

The two levels are listed below. Each is signed off on its own, the tile first.

========= ============ =============================== ======================================
Level     Module       Contents                        Planned cells
========= ============ =============================== ======================================
tile      gas_tile     scatter, accumulate, apply,     about 20,000
                       control, 14 clock gates
engine    gas_engine   8 tiles, crossbar, 24 macros,   about 16,000 of its own (corrected
                       APB, phase control, BIST        from the first synthesis, section 9)
========= ============ =============================== ======================================

The clocks are ``clk`` (1.176 ns) and ``pclk`` (10 ns), asynchronous to each other. The modes are
``func`` and ``shift``; in ``shift`` both clocks run at 10 ns and ``scan_en`` is free. The
corners are SS (0.63 V, 100 C) for setup and hold, FF for hold, and TT for power.

3. Pipelines
============

3.1 Scatter
-----------

The edge word enters a two-entry skid buffer so that ``edge_ready`` is a register. A head word
reads its source rank in the next cycle, the read data is registered at the tile input, and a
three-stage FP32 multiplier scales it by the inverse out-degree. Every word passes the same
stages; at the last one a head takes its own product and other edges reuse it. The destination
is hashed and the update leaves from a register. The end word travels the same stages, so the
tile's done can never precede its last update.

3.2 Accumulate
--------------

The accumulate loop is the design's critical structure. Its stages are listed below.

===== =====================================================================================
Stage Work
===== =====================================================================================
A0    Update registered; compared with the four updates ahead; read row driven from A0
A1    Bank read; read data registered at the tile input with no logic before the flip-flop
A2    Registered forward select of both halves; adder stage 1 (align)
A3    Adder stage 2 (compound add, leading-zero anticipation, normalize, round); other half
      updated from distance 1
A4    Sum register drives the bank write, clocked at the end of A4
===== =====================================================================================

An update is written 5 cycles after it moves, against the limit of 7. Back-to-back updates to
one index never reach the tile, because the crossbar's picker holds them one cycle apart, so the
tile needs no stall. The loop crosses the tile edge twice: the read row leaves from an A0
register, and the read data is registered at once on return.

The budget of the A1 cycle sets the tile's port budgets on the bank pins.

============================================ ==========
Segment of the A1 cycle                      Budget (ps)
============================================ ==========
Clock period                                 1,176
Setup uncertainty                            35
Read access, typical view derated by 10%     240
Read data wire and buffers, macro to tile    120
Tile input register setup and clock skew     60
OCV margin (5% of the path)                  25
Remaining                                    696
============================================ ==========

The A0 cycle carries the row from the A0 register through the tile output, the top's BIST
multiplexer and the wire to the macro's address pins, about 350 ps, which leaves room for the
macro's setup time.

3.3 Apply
---------

Apply alternates reads and writes of the rank bank, so it takes about 512 cycles a tile. It
reads both sum banks, computes ``TELEPORT + DAMPING * sum`` and the absolute change, writes the
new ranks, clears the sums and streams the result words. The change is added into four
interleaved partial sums, so the two-stage adder loop is never waited on.

3.4 Crossbar
------------

Each source has a two-entry skid buffer and one credit counter per destination. Updates cross to
the destination's output-queue block in two register stages, one at the input stage and one at
the hop between the bands, and credits return in two. A credit may be spent in the cycle it
returns, so the credit loop of one source and destination pair is five cycles, and a FIFO of
``XBAR_DEPTH`` entries carries at most ``XBAR_DEPTH`` updates in five cycles from one source.
Under uniform traffic each source spreads over eight destinations, so the loop is rarely the
limit. The crossbar's unit bench delivered 7.0 updates per cycle at depth 3 and 7.3 at depth 4
with every source always valid, and the engine workload sustains 6.82 edges per cycle at depth 3,
against the required 6.0.

4. Floorplan
============

4.1 Engine
----------

The tiles stand in two rows of four with 12 um channels. The south row is placed R0 and the
north row MX, so every tile's outer edge faces its band. Each band holds, for each of its four
tiles, the three macros, the output-queue block, the crossbar input stage and the BIST collars.
The south band also holds the stream port registers. The registers that carry command,
configuration, done and residual between the control end and the tiles stand in the channel
between the rows, which every tile's inner edge faces. APB, phase control, the residual adder and
the BIST controller stand at the west end.

Every macro pin is on the macro's west edge on M4, and its supply stripes run east-west on M4,
so macros are placed R0 or MY only. In each tile's slot the rank macro is placed MY and the first
sum macro R0, so that their pin edges face one corridor, and the second sum macro is placed MY
with its pins on a second corridor. Both corridors open toward the tile's outer edge.

The first estimate of the die follows from the plan's tile size.

=============================== ================================================
Dimension                       Derivation
=============================== ================================================
Tile                            about 68 x 68 um at 58% (20,000 cells); 65.2 x 64.8 um measured
Die width                       west end 30 um + 4 x 68 um + 3 x 12 um channels
Die height                      2 bands of 46 um + 2 x 68 um + 12 um channel
Die                             about 340 x 240 um; 322 x 233 um measured (section 9)
=============================== ================================================

The tile's size is replaced by that of its first synthesis (section 9), and the die follows.

4.2 Tile
--------

The tile is a rectangle with signals on M1 to M6. Its outer edge carries the SRAM, stream and
crossbar pins, in the order of the band's macros, so that the corridors run straight. The clock,
reset, command, configuration, done and residual pins are on the inner edge, toward the channel
between the rows that carries the clock trunk, because both rows share that channel and it runs
to the control end. Only the scan data pins are on the west edge, all on M6, which keeps them on
track in the mirrored north row as well. The 12 x 12 um
keep-out for the chip's thermal sensor and process monitor sits off center, toward the inner
edge and away from the accumulate datapath, which is placed between the outer edge and the
keep-out. It blocks cells and routing on M1 to M6, and the tile's power grid is cut around it.

5. Clocking
===========

The ``clk`` trunk runs from the west along the channel between the tile rows, with a branch to
each tile's clock pin on its inner edge and to the register groups in the bands. The tree is
balanced against the tile's own insertion delay from its timing model. The SRAM clock pins hang
on the register tree, not on a separate macro tree. Each tile gates its scatter and apply units
with one clock gate each near its clock root; accumulate stages are gated by their valid bits,
and the crossbar FIFO entries are gated per entry. The synchronized reset is ORed into every gate
enable, so a reset reaches every flip-flop.

Every other register group that holds data loads through a gate of its own, so that an idle
engine clocks only its valid bits, SRAM enables, state registers and handshake toggles. The gates
and their enables are listed below. Each enable comes from flip-flops or a decoded state, never
from read data or an adder result.

=============================== ======================================== ==========================
Registers                       Gate opens                               Level
=============================== ======================================== ==========================
Accumulate stage data           the stage before holds a valid entry     tile, one gate a stage
Bank read data                  a bank read in the cycle before          tile, one gate a bank
Operand selects                 a valid entry in stage 1                 tile
Adder stages                    a valid entry in stage 2 or 3            tile
Scatter multiplier              a head edge in the multiplier            tile, below scatter
Output queue picker, output     a FIFO holds or receives an update       top, one gate a queue
Queue FIFO pointers, entries    the FIFO holds or receives an update     top, one gate a FIFO,
                                                                         below the queue gate
Input stage credits             an update waits or a credit returns      top, one gate a source
Edge port stage                 its lane is open or it holds a word      top, one gate a port
SRAM clock gates                the tile enables a bank, or BIST runs    top, one gate a tile
Band configuration copies       command issue                            top
Band residual copies            an apply command runs                    top
BIST addresses, data, counters  BIST runs                                top
Command capture, totals         a command or a count moves               top
Residual reduction              the reduction runs                       top
Handshake data                  its event or clear                       top, each domain
=============================== ======================================== ==========================

The SRAM group gates and the edge port gates stand on early taps of the tree. Each tile's SRAMs
are clocked 30 ps ahead of the tile's registers, whose arrival is the tile's pin arrival and the
insertion delay of its timing model, which covers most of the macros' 50 ps input hold. Each edge
port stage is clocked 25 ps ahead of the mean arrival that the port budgets count from, inside
the ports' skew window of 58.8 ps. Hold at those inputs is then met by the tree rather than by
buffers on every bit, and the long clock wire from each early tap runs only while its gate is
open (section 6.2).

6. Power
========

Bumps for VDD and VSS stand at a 50 um pitch over the engine, on M8 and M9 meshes with M7
straps down to the tiles' M6 supply pins and M5 straps over the macros' M4 pins. The limit of 3%
at 1.25 times full load is 2.4% at the workload's power, shared as 0.4% inside the tile and 2.0%
from the bumps to the tile pins. Each sum macro counts 2.0 mW and each rank macro 2.5 mW.

6.1 Standard-Cell Power by Place
--------------------------------

Release 1.2 targets a two-scatter window of at most 13.98 mW and 33.0% of full load, with idle
no higher than release 1.1's 2.542 mW and 6.0%. The power check breaks each window down by unit
(``make check-power``). The units of release 1.1 and of release 1.2's layout are listed below
(mW, TT, the release runs of both). The tiles' figures are all eight instances.

==================== =========== =========== =========== ===========
Unit                 1.1 two     1.1 idle    1.2 two     1.2 idle
==================== =========== =========== =========== ===========
Output queues        2.282       0.053       1.833       0.050
Clock trunk          0.986       0.986       0.750       0.750
Input stages         0.677       0.060       0.694       0.085
SRAM wrappers        0.645       0.048       0.526       0.016
Stream registers     0.602       0.074       0.620       0.120
West control         0.463       0.301       0.501       0.300
Band hops            0.424       0.011       0.438       0.021
Other top cells      0.000       0.000       0.026       0.004
Top                  6.080       1.534       5.387       1.346
Tiles                8.469       1.008       7.967       0.977
Engine               14.549      2.542       13.354      2.323
==================== =========== =========== =========== ===========

6.2 Power Changes
-----------------

Each change of release 1.2 is listed below with its saving as estimated from the breakdown of
release 1.1 and as measured on the layouts of the power recovery record (section 4), mW with two
tiles scattering.

=============================== ============================================= ========= ========
Change                          Design                                        Estimate  Measured
=============================== ============================================= ========= ========
Arrival targets for SRAMs and   each tile's SRAMs clocked 30 ps ahead of its  -0.17     -0.170
edge ports                      registers, each edge port stage 25 ps ahead
                                of the mean; hold buffers 5,021 to 1,605
Queue FIFO gates                each FIFO's pointers, flag and entry gates    -0.40     -0.306
                                behind a gate of its own, enabled by its
                                write or its nonempty flag
Tile adder and select clocks    adder clock in A2 and A3 only, selects load   -0.26     -0.502
                                only for an entry leaving A1
Group gates on early taps       one gate a tile's SRAMs (a bank enabled or    idle      idle
                                BIST), one a port (lane open or a word held), -0.20     -0.293
                                hung where the arrival buffers stood
=============================== ============================================= ========= ========

The FIFO gates stand below the queue gate, since on the free clock their 64 clock pins grew the
free tree and idle by 0.3 mW, and each stands at its queue gate. The arrival targets first moved
the gates themselves up the tree, whose wire and pins on the upper nets made the registers below
them later, and then buffers, which ran their long wire in every window. The group gates run that
wire only while a bank or a lane is busy. The tiles' own clocks are not gated at the top, since
the power check takes a tile's clock activity from its constraints and cannot credit such a gate.

7. Port Budgets
===============

The engine's port budgets are the specification's: stream inputs 530 ps and stream outputs
470 ps, APB and ``irq`` 5 ns each way, every port 5 ns in shift mode, driven by BUFx2_ASAP7_75t_R
and loaded with 5 fF. The stream ports are registered in the south band next to the die edge.

The tile's budgets are derived from the top's floorplan. Every tile port connects to a register
or a macro in the band in front of it, within about 60 um, so its budgets are set as shares of
the period, listed below.

=================================== ============ =============================================
Tile ports                          Budget       Reason
=================================== ============ =============================================
Stream and crossbar inputs          40% input    From band registers about 60 um away
Stream and crossbar outputs         40% output   To band registers
Bank read data inputs               480 ps input Macro access and wire (section 3.2)
Bank row, enable and data outputs   45% output   Through the BIST multiplexer to the macro
Command and configuration inputs    40% input    From channel registers; configuration is static
done, residual                      40% output   To channel registers
upd_written                         40% output   To band registers
=================================== ============ =============================================

8. Test
=======

Scan is full, with mux-D flip-flops and one clock domain per chain. Clock gates are transparent
under ``scan_en``. Memory BIST runs March C- on all 24 macros from an APB command.

8.1 Chains
----------

Each tile has four chains of its own, stitched by location after a first global placement. The
engine's 40 ports carry 39 ``clk`` chains and one ``pclk`` chain. Engine chain 4t+k enters tile t at
its ``scan_in[k]`` pin, straight from ``scan_in[4t+k]`` as the RTL ties them, passes the tile's
chain k, and leaves the tile's ``scan_out[k]`` pin for a segment of the top's ``clk`` flip-flops
in the band slot of tile t, which ends on ``scan_out[4t+k]``. Chains 32 to 38 take the rest of the
top's ``clk`` flip-flops, and chain 39 every ``pclk`` flip-flop. The segment lengths bring every
tile chain to the mean length of the ``clk`` chains, so that the shift time is set by a chain of
about 978 flip-flops instead of the 3,817 of release 1.0. The lengths below are those of the
frozen RTL.

=============================== ========= ================ =============================
Chains                          Clock     Flip-flops       Length
=============================== ========= ================ =============================
0 to 31, tile chain 0 to 2      clk       713 + 263 top    976
0 to 31, tile chain 3           clk       712 + 264 top    976
32 to 38                        clk       6,841 in all     977 or 978
39                              pclk      255              255
=============================== ========= ================ =============================

The 38,073 ``clk`` flip-flops (15,265 at the top and 2,851 in each tile) give a mean of 976.2 per
``clk`` chain, and the longest is 0.2% over it, against a target of at most 5%. The segment
stands behind the tile chain, not ahead of it, so that every tile pin keeps the net that the RTL
gives it and the equivalence checks compare the tiles' inputs unchanged. At placement a segment
takes the flip-flops of its slot that lie nearest the tile's scan pins, on the tile's west edge.
At the top the chains are stitched after the first global placement and ordered again once the
clock tree stands, so that the flip-flops of one clock leaf follow each other. Each tile's
segments are then formed again from the whole clock leaves that they touch, nearest the tile's
pins first, so that few leaves are shared between chains.

The last flip-flop of a tile chain is clocked by the tile's own tree and the first of its segment
by the top's, which the top's tree balances against the tile's insertion delay. The two arrive
within some tens of picoseconds of each other (Engine Integration Notes, section 4.1, gives the
measured arrivals), far from half the 10 ns shift period. Hold repair therefore keeps the
crossing safe, and a lockup latch is not used. The tile's timing model carries the
clock-to-output arc of its scan outputs, so the top's hold repair sees each crossing, and the
flat timing check times it with the tile's own netlist.

8.2 Scan Enable
---------------

The functional mode holds ``scan_en`` at 0. The shift mode leaves it free, so that shift paths,
a capture cycle at the 10 ns test clock and the switching of ``scan_en`` are all timed there.
``scan_en`` takes the shift budget of 5 ns on both clocks at the engine's port. At the tile's own
port it takes 7 ns, which leaves the top's tree 2 ns. The tile's timing model is written
with ``scan_en`` free, so that its pin carries setup and hold arcs. The flow's repairs see the
enable with the shift mode's minimum delay, so that hold is repaired at every scan flip-flop and
clock gate that it reaches.

8.3 Description and Capture
---------------------------

The hand-off carries a chain description for each level, traced from the final netlists, which
gives each chain's ports, clock, length and polarity and the flip-flop at each position. The
project's capture check loads every chain through the ports, gives one capture cycle with
``scan_en`` at 0, unloads, and compares each position with what the same netlist captures from
the same state set directly.

9. Sizes from Synthesis
=======================

The first synthesis at full size set the tile's size, the die and ``XBAR_DEPTH``. The figures below
come from the runs recorded in runs/. The first column is that of the first synthesis, the second
that of the RTL and layout of release 1.2 (release record). Cells are
placed standard cells without taps and fillers, counted in each level's final netlist.

================================ ================ ================ ==================================
Figure                           First            Final            Note
================================ ================ ================ ==================================
Tile, synthesized                15,781 cells     15,745 cells     2,851 flip-flops, 16 clock gates
Tile, routed                     18,017 cells     18,016 cells     planned 20,000
Tile outline (um)                65.232 x 64.800  65.016 x 64.800  58% starting utilization
Top, synthesized, depth 3        38,769 cells     40,696 cells     15,524 flip-flops, 482 clock gates
Top, routed                      .                51,182 cells     planned 16,000, 2,182 of them
                                                                   hold buffers
Engine, eight tiles and the top  about 201,000    195,310 cells    planned 176,000
================================ ================ ================ ==================================

The sign-off command's figure of cells at all levels (166,242 on the same layout) counts 15,712 a
tile and 40,546 at the top. These lie within 0.6% of the synthesized counts, so that figure leaves
out the clock, repair and hold buffers that the layout adds, and the table above is the one to
compare with the plan.

The per-source queues put the top far above the planned 16,000 cells, as the design review
foresaw. ``XBAR_DEPTH`` = 3 is the smallest depth that the specification allows, and every depth
from 3 to 6 places the engine above 176,000 at the first synthesis, so depth 3 comes nearest. The
engine workload sustains 6.88 edges per cycle at depth 3 (7.07 at depth 4), against the required
6.0. The top's hold buffers stand mostly on the scan inputs of chained flip-flops, at the SRAM
inputs and on the clk-side input ports.

The die follows from the tile and the band height, as listed below for the final layout.

================================ ================ ==============================================
Dimension                        Value (um)       Derivation
================================ ================ ==============================================
Tile slot pitch                  76.896           tile width and 12 um, rounded down to tracks
Channel between columns          11.880           slot pitch less tile width
Channel between rows             12.000           keeps the mirrored row's M6 pins on track
South and north bands            48.840, 49.320   band cells at 45% of the free band area, and at
                                                  least the rank macro's 42.0 um and a 6.48 um gap
West end                         12.312           one channel wide
Die                              322.06 x 241.92  core of 319.896 x 239.760 and a 1.08 um margin
================================ ================ ==============================================


10. Spare Cells and Late Changes
================================

Both levels carry spare cells in their base layers, so that a late functional change can be
made in the metal and via layers alone. A change at either level most often adds a state bit or
two, a few gates of decode and a term at a register's input, so each group of spares holds
flip-flops of the kinds that the design's registers use and the small gates from which such
logic is mapped. The kit has no multiplexer cell, and an AO22 with an inverter stands in for it.

10.1 Mix
--------

Every group holds the cells listed below. Drives are the smallest that synthesis and repair use,
so that a spare gate has the speed of the logic around it.

============== =========================== ======== ======== ==========================================
Kind           Cell                        Tile     Engine   Use
============== =========================== ======== ======== ==========================================
sdfh           SDFHx1_ASAP7_75t_R          2        2        register, as every design register
dffasr         DFFASRHQNx1_ASAP7_75t_R     .        1        asynchronous set or reset, as the reset
                                                             synchronizers of ``pclk`` and ``clk``
nand2, nor2    NAND2x1, NOR2x1             4 each   4 each   decode and enables
inv            INVx1                       4        4        polarity, multiplexer select
buf            BUFx2                       2        2        a longer wire, a hold delay
ao21, oa21     AO21x1, OA21x2              2 each   2 each   set and clear terms of a register
ao22, oa22     AO22x1, OA22x2              2 each   2 each   two-input multiplexer with an inverter
xor2           XOR2x1                      2        2        compare and parity
tielo, tiehi   TIELOx1, TIEHIx1            1 each   1 each   ties of the group's inputs
Cells a group                              28       29
============== =========================== ======== ======== ==========================================

Every input of a spare is tied to its group's low tie, and the asynchronous set and reset pins to
its high tie. Outputs are open. The tie nets are kept from repair. A spare flip-flop's clock pin
cannot stay tied, because the sign-off timing fails a register that is clocked in no mode (seen on
the first placed tile with spares). The clock tree is therefore built without the spares, and the
clock tree stage then moves each spare flip-flop's clock pin to the nearest leaf net of its clock
that lies behind a clock gate. The tree's structure and balance are those of the design without
spares, a leaf gains a clock pin or two, and the spare flip-flop holds 0 and starts no path. On
free leaves the spare clock pins toggled through the idle window and raised it from 2.32 to
2.81 mW, over its limit of 2.542 mW, so gated leaves are taken, which stop with their units. A
spare flip-flop whose nearest gated leaf has its driver more than 30 um away takes instead, on
the routed database, the leaf of the nearest register of its clock, because a long stub sets the
level's worst clock slew (group ``chan3``, 75 um from every gated ``clk`` leaf). An
ECO that uses a spare flip-flop moves its clock pin to the leaf of the register beside which it
stands in. Spare flip-flops are not stitched into the scan chains. A spare that an ECO uses as a
register is then not scanned, and the scan checks list the spares apart from the chains.

10.2 Spread
-----------

Groups are named by their place, so that an ECO script can find the nearest, and are placed
fixed and legal at the floorplan stage, before the logic, each in a stretch of at most 5 um of
up to three rows, from the free sites nearest its centre.

================================ ======== ==================================================================
Place                            Groups   Centres
================================ ======== ==================================================================
Tile, ``rRcC``                   9        centres of a 3 x 3 grid over the core, about 21 um apart, so every
                                          point of the core is within about 15 um of a group; the keep-out
                                          holds none
Engine, west control region      4        ``west0``, ``west2`` and ``west3`` at the middles of quarters of its
                                          height (30, 150 and 210 um); ``west1`` 10 um below the channel
                                          (105 um), beside the gated ``pclk`` leaf
Engine, band slots               16       ``slotTw`` west of tile T's rank macro at the band's mid-height,
                                          and ``slotTe`` in the pocket between the sum macros and the die
                                          edge
Engine, channel between rows     4        ``chanC`` at the middle of column C
Engine, gaps between tiles       6        ``gap0`` to ``gap2`` in the south row, ``gap3`` to ``gap5`` in the
                                          north row, at the tile's mid-height
================================ ======== ==================================================================

The west control region is 12.3 um wide. Eight groups there (one every 30 um) took 5 um of its
width in eight places and pushed the residual adder's logic apart. The adder then missed setup on
the global routes, and the repair that could not close it ran hold rounds that added 1,807 hold
buffers at the stream inputs, 3,156 in the final layout against at most 3,056. With four groups
the global routes met setup and no such repair ran (spare cells record). The only gated ``pclk``
leaf is the command crossing's data gate, which the placer puts between the APB block and the
channel's command registers, so ``west1`` stands there and its two scan flip-flops take
``pclk``. Every other spare flip-flop takes ``clk``. In release 1.3 all four west groups carried
``pclk`` spares on that one leaf, up to 111 um from its driver.

In release 1.3 the east group of each band slot stood among the output queue's logic, whose read
pointer to update register paths bound the engine at +60.0 ps. From release 1.4 it stands in the
pocket beside the sum macros. The paths still bind, 12 to 23 um from the nearest group, because
their 26 cells come out of synthesis about 47 ps slower than in release 1.2's netlist, and the
routed database's repair gives them a margin (spare cells record, section 8).

The tile's outline and the engine's die are sized without the spares and do not change. The
groups add 252 cells (28.1 um2, 0.7% of the tile's core) to each tile and 870 cells (105.0 um2) to
the top.

10.3 Changes by ECO
-------------------

A functional change after tape-out is made as an ECO on the released routed engine, in the
metal and via layers alone. The frozen RTL, bench and scripts rebuild the released layout, which
is the ECO's start, cell for cell. The change to the RTL, the model and the bench stands as a
patch in eco/, named to make as ``ECO_PATCH``, that make applies to a copy of the sources, and the copy's design description is
the reference for synthesis and for the equivalence checks. The ECO has a sign-off configuration
of its own (``signoff/engine_eco.toml``) with the engine's locked limits and a frozen table
against the start.

The ECO runs in stages, each from its own inputs:

================ ==================================================================================
Stage            Work
================ ==================================================================================
eco-source       copy of the sources named by the design description, with the patch applied
eco-synth        synthesis of the patched RTL with the engine's script, constraints and tile view
eco-patch        the logic difference and its spare cells: every register input, tile or macro
                 input and output whose function differs from the routed netlist's, and every new
                 register; each is rebuilt from existing nets where a net of the routed netlist is
                 proved equal to a node of the new logic, and the rest is mapped onto the spare
                 kinds and given to the nearest free spares of the loads; the patched netlist is
                 then proved equal to the new synthesized netlist before the layout is touched
eco-apply        the patch's pin moves on the routed database; no cell is added, removed, moved or
                 resized, and any other change stops the stage
eco-route        incremental global and detailed routing of the touched nets only, with no repair
eco-final        fill kept, extraction, GDS with the tile's own, and timing at SS, TT and FF in
                 both modes, of the start and of the result
================ ==================================================================================

A new register takes a spare scan flip-flop whose clock pin moves to the leaf of the register
that it joins. It is not stitched into a scan chain, since a chain's order and length are
fixed by the base layers' wiring of the other flip-flops and the chain descriptions. Such a
register is then not shifted: the scan checks find the same chains as before, and the
registers outside the chains are listed apart (release 1.3.1 had two).

Release 1.3.1 adds ``IRQ_STATUS.refused`` and ``IRQ_ENABLE[1]`` (interface specification,
section 4) this way. The change lies in the APB register block on ``pclk`` at the west end. It adds
two flip-flops, ``command_refused_q`` and ``refused_enable_q``, with their next-state gates, a
second product term at the input of the ``irq`` register and bit 1 of the read multiplexer for
``IRQ_STATUS`` and ``IRQ_ENABLE``. The flag is set by the registered refusal that drives
``pslverr``, qualified by the write's access phase and the ``COMMAND`` decode, so every new path
starts and ends at a ``pclk`` flip-flop and ``irq`` still leaves from its own register.

Release 1.4 takes this change into the RTL, the model and the bench, so the equivalence checks
use it as their reference. Both flip-flops are ordinary registers of the APB chain (chain 39)
and are shifted and captured by the scan checks. The ECO stages stay for the next late change,
last run in release 1.3.1's run of commit 6b17c65, and release 1.4's ``make signoff`` runs none of
them.

11. 950 MHz Speed Grade
=======================

The 950 MHz speed grade runs ``clk`` at 1.052 ns. Every other target is unchanged: stream inputs
530 ps and stream outputs 470 ps, setup uncertainty 35 ps and hold 8 ps, 5% OCV, setup at SS,
at most 25% SLVT cells at each level and every update written within 7 cycles of entry. This
section is a study on release 1.4's RTL, taken through placement. It gates nothing in this
release and changes no target. Every figure below rests on placement, where wire delays are
estimated from where the cells stand and the clock is ideal, and paths through the SRAMs rest on
their typical-only view, so all of them are estimates.

11.1 Study Flow
---------------

Both levels run the flow's own synthesis, floorplan, scan swap, chain stitching, placement and
repair scripts on copies of the functional constraints (``make study-950``, which writes under
its own build folder only). ``make study-850`` runs the same at 1.176 ns for comparison, and its
tile placement is byte-equal to that of release 1.3.1's run, whose tile sources and scripts are
those of release 1.4. The figures of this section come from both targets run on the sources and
scripts of commit 6e881ac, which are release 1.4's. The copies differ from the functional mode's
constraints as listed below (ps).

===================================================== ======== ======== ===========================
Constraint                                            1.176 ns 1.052 ns Derivation
===================================================== ======== ======== ===========================
``clk`` period                                        1,176    1,052
Reset and crossing bounds                             1,176    1,052    one ``clk`` period
Tile band inputs and outputs, tile scan ports         470      420      40% of the period
Tile bank row, enable and data outputs                530      474      45% of the period
Tile bank read data inputs                            480      480      macro access and wire
Engine ports, uncertainty, derates, ``pclk``          same     same     specification
===================================================== ======== ======== ===========================

The engine is placed against views of the placed tile: the abstract as the CI run draws it from
the placed tile, and an SS timing model written from the placed tile on its wire estimates with
an ideal clock. Like the flow's stand-in, which is written from the synthesized tile without
wires, the model carries no insertion delay.

Synthesis at 1.052 ns restructures the datapaths, and the level sizes change as listed below.

================================ ========================== ==========================
Figure                           1.176 ns                   1.052 ns
================================ ========================== ==========================
Tile, synthesized                15,745 cells, 2,199.8 um2  16,255 cells, 2,252.7 um2
Tile outline (um)                65.016 x 64.800            65.934 x 65.340
Tile, placed, without taps       17,269 cells               17,736 cells
Top, synthesized                 40,706 cells               40,549 cells
Top, placed, without taps        47,568 cells               47,573 cells
Die (um)                         322.056 x 241.920          325.512 x 244.080
SLVT share, placed               0% at both levels          0% at both levels
Worst setup slack, tile          +38.9 ps                   -3.7 ps
Worst setup slack, engine        +57.9 ps                   +54.2 ps
Worst setup slack, flat          +57.9 ps                   +7.5 ps
================================ ========================== ==========================

At both periods the tile's worst path is the ``rst_n`` feed-through to ``upd_ready`` under the
tile's port budgets (section 11.3).

11.2 Reading the Paths
----------------------

Each level is timed on its own placement, the tile with its port budgets and the engine with the
tile's timing model. The flat reading links every tile instance to the placed tile's netlist and
reads both levels' wire estimates. At each level the worst 100 endpoints are read, and the worst
20,000 are grouped by cause, so that a group without an endpoint among the first 100 still shows
its worst path. In the flat reading the first 100 endpoints are 13 tile endpoints, each in up to
eight instances.

The logic depth is the number of cells after the launching register or port. The threshold
voltage is that of the worst path's cells, launching register included. The wires' part is what
the path loses when it is timed again through the same pins with every wire cleared, so it holds
both the wires' own delay and the load that they put on each driver. On the tile's paths the
wires' own delay is below 1% of the path, and their load accounts for the rest.

The groups are formed from each path's start and end. The tile's adder stages are the FP32
adders of accumulate (its second stage, A3) and of apply (teleport, change and residual). The
bank read and forward select group holds the A1 read capture, the A1 compare into the A2 selects,
the A2 select into the adder's first stage and the sum banks' pins. The tile's multipliers, of
scatter and of apply, are listed as a group of their own, because they bind the tile at this
period.

11.3 Worst Paths by Cause
-------------------------

The worst setup slack of each group is listed below at each level and flat (ps, SS). A dot marks
a group that the level does not hold, since the engine sees the tile only through its model.

================================ ======== ======== ======== =================
Group                            Tile     Engine   Flat     Flat at 1.176 ns
================================ ======== ======== ======== =================
Tile adder stages                +17.8    .        +17.8    +90.1
Accumulate adder, A3 only        +24.8    .        +24.8    +91.4
Bank read and forward select     +37.6    +264.3   +37.6    +65.4
Crossbar queues and picker       .        +54.2    +54.2    +57.9
Residual reduction               .        +60.0    +60.0    +68.4
Ports                            -3.7     +102.9   +102.9   +156.4
Tile multipliers                 +7.5     .        +7.5     +73.4
Other                            +283.2   +121.1   +121.1   +154.9
================================ ======== ======== ======== =================

At the engine the bank group's worst path runs from a tile's write mask output through the BIST
multiplexer to the sum macro. Across the tile edge the accumulate loop keeps wide margins. Flat,
the worst path out through the tiles' row and enable pins has +483.6 ps and the worst read data
path into a tile +697.7 ps (+586.5 and +821.1 ps at 1.176 ns), both estimates on the macros'
typical view with an ideal clock.

The worst path of each group is described below, with the fix that it needs. Figures are those of
the flat reading, or of the level that holds the group.

================================ ===== ================ ===== ===========================================
Group and worst path             Depth Cells            Wires Fix
================================ ===== ================ ===== ===========================================
Tile adder stages, apply's       25    LVT 96%, RVT 4%  7%    SLVT swap, since the cells are LVT already
teleport adder, second stage                                  and the wires add little
Accumulate adder, A3             24    LVT 84%, RVT 16% 6%    LVT, then SLVT swap
Bank read and forward select,    21    LVT 86%, RVT 14% 8%    LVT swap
A1 read register to the align
stage through the A2 select
Crossbar queues and picker,      22    LVT 87%, RVT 13% 11%   LVT swap, and the routed database's setup
FIFO read pointer to the                                      repair to a margin, which took these paths
queue's output register                                       from +57.9 ps at placement to +90.9 ps at
                                                              sign-off at 1.176 ns
Residual reduction, adder's      19    LVT 60%, RVT 40% 8%    LVT swap
first stage from the running
total
Ports, reset synchronizer to     6     LVT 100%         47%   none at placement, and placement if
``result_valid``                                              routing takes the margin, since the wires
                                                              make nearly half of the path from the
                                                              synchronizer in the row channel to the
                                                              south edge
Tile ports, ``rst_n`` to         7     LVT 100%         36%   budgets, since the feed-through takes both
``upd_ready``                                                 40% budgets in one cycle, and flat the worst
                                                              path through it has +172.6 ps
Tile multipliers, apply's        21    LVT 59%, RVT 41% 5%    LVT swap, then SLVT
damping multiplier, first stage
Other, north result register     10    RVT 91%, LVT 9%  60%   none at placement; an LVT swap or a
to the top's result busy flag                                 buffer on its long wire if routing takes
                                                              the margin
================================ ===== ================ ===== ===========================================

No group needs an RTL change at this estimate. Should the accumulate adder still miss after the
clock tree and routing, a third adder stage would write an update 6 cycles after entry, within
the limit of 7, but the sum would then reach an update three behind at the earliest, so the
crossbar's picker would have to hold updates to one index two cycles apart. Apply's adders and
multiplier are not bound by the update latency and can take another stage at the cost of apply's
pipeline latency alone.

11.4 Threshold Trial
--------------------

A trial on the placed levels, which writes no layout, swaps every cell of each path below 65 ps
to its LVT twin and then, for what is still below, to its SLVT twin, round by round within the
25% share (``make study-950``, after the path reports). Paths from or to a port are left out,
since their slack rests on the port budgets. The target of 65 ps is the worst internal slack of
the tile placed at 1.176 ns (+65.4 ps), the margin from which release 1.3.1 signed off with
+31.1 ps in the flat timing check (release record). The results
are listed below (ps, SS, estimates).

================================ ======== ======== ======== ========
Group                            Before   After    To LVT   To SLVT
================================ ======== ======== ======== ========
Tile adder stages                +17.8    +65.8    378      145
Bank read and forward select     +37.6    +66.6    35       0
Tile multipliers                 +7.5     +65.1    156      98
Crossbar queues and picker       +54.2    +67.7    6        0
Residual reduction               +60.0    +71.6    8        0
Flat, worst endpoint             +7.5     +65.1    .        .
================================ ======== ======== ======== ========

Each tile then holds 243 SLVT cells of 17,736 (1.4%) and 27.4% LVT cells. The top takes 14
swaps to LVT and none to SLVT. The share stays far below its limit, so a swap in the flow's
placement repair, with SLVT allowed and its share checked, is the fix to carry forward.

11.5 Not Done
-------------

The study stops at placement. The clock tree, routing, extraction, hold at FF, the shift mode
and the sign-off checks were not run at 1.052 ns. The tile's model holds no insertion delay, so
skew between the top's tree and each tile's is not seen. At 1.176 ns the tile's worst internal
slack fell from +65.4 ps at placement to +31.1 ps in release 1.3.1's flat timing check at sign-off, whose
worst endpoint, in apply's residual adder, has +111.1 ps at placement (``make study-850``). The
figures of section 11.3 without the swaps are therefore not expected to meet at sign-off
(estimate). The leakage and power ratios with the swapped cells, the IR drop and the engine
testbench at 1.052 ns were not run. The nets without estimates in these readings are the
``scan_en`` tree, held at 0 in the functional mode, the ideal clock nets, the spare cells,
unused outputs and unread inputs, none of which ends a functional path.
