.. ----------------------------------------------------------------------------
.. tile_place.rst : tile floorplan, scan and placement run
.. ----------------------------------------------------------------------------

============================
Tile Floorplan and Placement
============================

1. Design
=========

The tile (``gas_tile``) was taken from synthesis through floorplan, scan insertion and
timing-driven placement with ``make tile-synth tile-floorplan tile-place tile-views tile-ci``
(make fragment ``flow/tile.mk``, 4 threads). Each stage reruns only when the content of its inputs
changes: a second make ran nothing, a touched script changed nothing, and a rerun with the stamps
removed gave byte-identical databases.
The synthesized netlist held 15,781 cells (2,849 flip-flops, 2,206.8 um2). All timing below is at
SS (0.63 V, 100 C) with the platform's wire RC, 5% derates and 35 ps setup uncertainty, with an
ideal clock, because the clock tree is not built at this stage.

.. image:: tile_placed.png
   :width: 600

The picture shows ``build/tile/place.def`` as drawn by ``flow/common/picture.tcl`` in
``make tile-place``. The dark square is the keep-out. The pins stand on the south edge in seven
groups, on the north edge (clock, reset, scan enable) and on the west edge.

2. Floorplan
============

The outline follows from the netlist. The core holds the synthesized cell area at 58% of the area
that cells may use, which is the core less the keep-out. Its width is rounded up to whole sites and
its height to an even number of rows. The figures of this run are listed below.

=============================== ===================================================
Item                            Value
=============================== ===================================================
Core                            63.072 x 62.640 um (1,168 sites, 232 rows)
Die                             65.232 x 64.800 um (1.08 um margin)
Keep-out                        (13.986, 41.310) to (25.986, 53.310) um, 12 x 12 um
Utilization at the floorplan    57.97% (2,206.8 um2 in 3,806.8 um2)
Utilization after scan swap     64.3% (flip-flops grow from 1.08 to 1.35 um)
Utilization after placement     64.8% (port buffers and repair)
Tap and end cells               773, at 25 um
=============================== ===================================================

The keep-out is placed toward the inner (north) edge and west of the middle. The accumulate loop
packs against the south-east edge beside the update and sum-bank pins (its registers centre at
48, 11 um), so it never meets the keep-out. Scatter settles along the west edge and apply in the
middle. The keep-out has a placement blockage, routing obstructions on M1 to M6, and split rows
with a 0.54 um halo on every side, so that no tap or filler lands in it.

The pins are placed by data flow, as listed below. South pins alternate between M3 and M5 and west
pins between M4 and M6, so that neighbours on one layer stand 0.144 um apart.

================ ====== ===== ===================== ==============================================
Group            Edge   Pins  Span (um)             Reason
================ ====== ===== ===================== ==============================================
edge stream      south  66    x 3.43 to 8.08        Scatter input, beside the rank bank
crossbar out     south  46    x 10.09 to 13.31      Scatter output to the input stage
result stream    south  66    x 15.31 to 19.98      Apply output, beside the rank writes
rank bank        south  138   x 21.97 to 31.84      First macro of the band
sum bank 0       south  146   x 33.81 to 44.27      Shares a corridor with the rank bank
sum bank 1       south  146   x 46.23 to 56.65      Second corridor
update port      south  44    x 58.65 to 61.74      Accumulate loop, beside both sum banks
clk, rst_n,      north  3     x 34.86 to 36.88      Clock trunk in the channel; reset and scan
scan_en                                             enable reach every register like the clock
command, done    west   4     y 1.50 to 1.74        From the band and the west end, near the
configuration,   west   128   y 1.79 to 11.09       south-west corner where control and apply
residual                                            read them
scan in and out  west   8     y 8.1 to 57.0         Each at the height of its chain's band
================ ====== ===== ===================== ==============================================

Each bank's pins stand together with its controls first and its read and write data interleaved
bit by bit.

3. Power Grid
=============

The grid is drawn by ``flow/tile/pdn.tcl`` as listed below. The M6 straps are the tile's supply
pins, for the engine's M7 straps. Every layer is cut around the keep-out.

======== ========= ========= ======== =============================
Layer    Width um  Pitch um  Offset   Use
======== ========= ========= ======== =============================
M1, M2   0.018     rows      rows     Rails along the cell rows
M5       0.120     5.40      0.30     Straps across the rows
M6       0.288     5.40      0.54     Straps along the rows, pins
======== ========= ========= ======== =============================

4. Scan
=======

After the floorplan every DFFHQNx* was replaced by SDFHx* of the same drive and flavour (2,849),
with SE on ``scan_en``. The tile has no reset synchronizer, so none was kept out. After the first
global placement four chains were stitched by location: chain k takes the k-th quarter of the
flip-flops by height and runs through it in eight lanes, east and west in turn, so it starts and
ends beside its pins. The chains hold 713, 712, 712 and 712 flip-flops, with 4,056 um of chain
wire in all. SDFH has QN only, so every flip-flop inverts the shifted bit. The order is in
``build/tile/scan_chains.txt``. The enable reaches 2,849 flip-flops and both clock gates through a
tree of 124 buffers, at most 46 loads a net.

5. Placement and Timing
=======================

The placement results at SS with an ideal clock are listed below.

==================================== ===================
Figure                               Value
==================================== ===================
WNS / TNS after global placement     0 / 0 (worst +52.7 ps)
WNS / TNS after placement            0 / 0 (worst +36.7 ps)
Worst hold slack                     +10.4 ps
Cells after placement                17,094 and 773 taps
Port buffers                         397 in, 388 out
SLVT share                           0% (LVT 22.8%, RVT 77.2%)
Global routing, probe on M2 to M6    no overflow, 20% of tracks
==================================== ===================

The worst paths of ``build/tile/reports/place_paths.txt`` are listed below by stage.

============================================ =============================================== ========
Startpoint                                   Endpoint                                        Slack ps
============================================ =============================================== ========
rst_n (port, 470 ps)                         upd_ready (port, 470 ps)                        +36.7
u_scatter.u_multiply.partial_high_q[0]       u_scatter.u_multiply.product_q2[47]             +52.0
u_apply.u_damp.partial_high_q[0]             u_apply.u_damp.product_q2[47]                   +60.7
u_accumulate.u_add.subtract_q                u_accumulate.u_add.sum[13] (stage A3)           +76.4
============================================ =============================================== ========

The first path runs from port to port through the reset gate of the handshake outputs, so its
budget is what the two 470 ps port delays leave (671 ps required). The second is the last stage of
the scatter multiplier. The accumulate adder's second stage (A3) takes 27 levels and 958 ps. The target
of -59 ps is met with margin on every stage.

6. Faults Found and Fixed
=========================

Two faults were found by the checks of ``make tile-ci`` and fixed before this run.

The scan ports had only false paths in the functional constraints. ``check_setup`` then found 4
inputs without a delay, 4 outputs without a delay and 8 unconstrained endpoints (the first and
last flip-flop of each chain). The scan ports now take the band budget (470 ps) like the other band
ports, and the false paths are gone. In shift mode the clock port had an input delay, which was
removed.

The rail along the bottom edge of the keep-out touched its obstruction and was dropped by the
grid, which left 7 cells of the row below without VDD (``check_power_grid`` failed, PSM-0069).
Rows within 0.54 um above and below the keep-out are now split too.

=========================================== ================ ================
Check                                       Before           After
=========================================== ================ ================
check_setup warnings (functional mode)      3 (16 items)     0
VDD parts cut off from the grid             6 (7 cells)      0
=========================================== ================ ================

7. Checks
=========

``make tile-ci`` runs the checks below on the placed database and the views. Each was seen to
fail on a bad input built in ``build/tile/bad/``.

==================================== =========== ====================================================
Check                                This run    Seen to fail on
==================================== =========== ====================================================
Constraints read without a warning   pass        a name that matches nothing (STA-0366)
check_setup, both modes              pass        scan port delays removed (8 unconstrained endpoints)
Macros placed, R0 or MY              pass (0)    a macro added at R90, unfixed, off the core
Supply pins and check_power_grid     pass        the cut rail above; the macro's open supply pins
Floorplan and scan targets           pass        a pin moved, the keep-out removed, a chain entry
SLVT share at most 25%               pass (0%)   RVT cells renamed SLVT (75.2%)
Equivalence with the RTL             pass        one AND2 gate turned into an OR2
==================================== =========== ====================================================

The floorplan check printed these lines on the bad inputs::

    FAIL  652 pins on the south edge as planned (1 elsewhere: sum0_raddr[0])
    FAIL  one 12 x 12 um placement blockage in keepout_removed.def (found 0 of 0 placement blockages)
    FAIL  every one of 2849 scan flip-flops on a chain (1 off)
    FAIL  chains stitched in the layout as listed (1 faults: u_scatter.skid_word[40]$_DFFE_PP_/SI
          not on the QN net of u_scatter.skid_word[35]$_DFFE_PP_)

The equivalence check compares the placed netlist with scan_en held at 0 and scan_out taken off
both sides. It passed in under 10 s.

8. Sign-off Early Run
=====================

``signoff run signoff/tile.toml --early build/tile/place.def`` passed lock, placement (taps),
exceptions and constrained, and failed sdc in both modes, because the configuration has no
``[[timing.port]]`` entry for the port delays, drivers and loads that the constraints set::

    fail input_delay/func: cfg_damping[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.47] ns as written at SS)
    fail driver/func: ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

A scratch configuration with entries for the band ports (0.47 ns each way), the bank read data
(0.48 ns in), the bank outputs (0.53 ns out), shift mode (4 ns) and the driver and load gave
SIGNOFF PARTIAL with all five early checks passed, in 54 s. So the early run of the tile fails
until its configuration carries those entries.

9. Run Times
============

Each target was run alone from its stamps removed, on 4 threads, with the times listed below.

================== ========= ===========================================================
Target             Time (s)  Contents
================== ========= ===========================================================
tile-synth         4.0       synthesis with the functional constraints
tile-floorplan     1.5       outline, keep-out, pins, taps, grid
tile-place         6.3       scan swap, placement, chains, repair, legalization, picture
tile-views         6.1       abstract and three timing models, four sessions
tile-ci            7.3       constraint checks in both modes, floorplan check, SLVT
                             share, equivalence
early run          42        sign-off command, on the placed DEF
================== ========= ===========================================================

10. Not Run or Open
====================

The clock is ideal, so slack, hold and the timing views carry no clock tree. The views were written
from the placed database, one corner a session, and must be rewritten after the tree. IR drop of
the grid and routing were not run (global routing only as a probe). The clock gates were placed in
the south-west by their enables, about 60 um from the clock pin. Utilization rises from 58% to 65%
through scan and buffers before the tree and hold repair are added. The scan chains were not shifted
in simulation.
