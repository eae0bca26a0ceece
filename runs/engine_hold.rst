.. ----------------------------------------------------------------------------
.. engine_hold.rst : engine scan order by clock leaf and hold margins
.. ----------------------------------------------------------------------------

=================================
Engine Hold Repair and Scan Order
=================================

1. Design
=========

The engine top (``gas_engine``) holds 15,520 scan flip-flops in eight chains: 32 to 35 on ``clk``
and 36 to 39 on ``pclk``, each of balanced length, stitched by location after the first global
placement. Its clock tree has 1,261 leaves on ``clk`` and 17 on ``pclk``, counting each clock
gate output that drives registers as a leaf. The layout of commit 4ecf598 (the landing layout,
rebuilt in this worktree from the same scripts) is the before. The after is the run of this
record, ``make engine-final`` on 4 threads from the same placement, with the scripts of section
4. Both use the tile of commit 5c45585, which was not rebuilt. Slacks are the flow's own at SS
and FF unless marked, in ps, and figures through the SRAMs rest on their typical-only view, so
they are estimates.

2. Cause
========

The landing layout holds 13,744 hold buffers at the top (cells named ``hold*``) in 8,020 trees,
1,107.4 um2 of cell area and 22% of the top's 61,540 placed cells. The 13,787 of the plan were
counted on the layout of commit 1e8ba97. The buffers by the kind of endpoint that each tree
ends on are listed below. A few of the BIST mux trees lead to logic other than an SRAM.

=============================================== ============ ============
Endpoint                                        Trees        Buffers
=============================================== ============ ============
Scan input of a flip-flop (SI)                  5,351        6,042
Data input of a flip-flop (D)                   866          1,714
SRAM inputs, direct or through the BIST muxes   1,117        4,388
Buffers, nearly all behind stream input ports   392          1,065
Other gates, and trees with several kinds       294          535
=============================================== ============ ============

Two causes stood out. The chains were stitched by location before the tree existed, so 11,717 of
the 15,512 links in a chain joined flip-flops under different clock leaves, with tens of ps of
skew between them. Hold was also repaired twice to the margin of 15 ps: 7,321 buffers after the
tree on placement estimates, and 6,423 more on the global routes, whose estimates read hold at
the SRAM inputs far worse than the extracted wires later did (section 3).

3. Hold Estimates against Extraction
====================================

Each comparison below takes the worst hold slack at FF of each endpoint, with ``scan_en`` free,
from ``report_checks -path_delay min -format end`` in two sessions, and counts the endpoints whose
first slack lay within 25 ps of their target. The difference is the second minus the first, so a
negative figure means that the second read less slack.

================================================= ========= ======== ======== ======== ========
Compared (first, second)                          Endpoints Median   5th pct  1st pct  Worst
================================================= ========= ======== ======== ======== ========
Tree, placement estimate; route, extracted        7,849     +0.2     -2.0     -8.1     -14.8
(trial 2 of section 5: 15 ps, no hold repair on
global routes)
Tree, placement estimate; ECO, extracted (run of  8,173     +0.2     -3.7     -11.0    -17.2
this record, 5 ps)
Global route estimate; route, extracted, same     8,690     +0.4     -0.8     -2.2     -5.9
netlist (trial 2)
Flow extraction; sign-off, landing layout         8,632     -0.4     -1.1     -1.5     -3.0
Flow extraction; sign-off, run of this record     7,216     -0.4     -1.1     -1.9     -8.3
================================================= ========= ======== ======== ======== ========

By the kind of endpoint, the placement estimate was close on scan inputs (1st percentile -1.6
ps in both runs) and widest on data inputs (5th percentile -8.2 ps in trial 2, -11.0 ps in the
run of this record), most of them stream port registers. The global-route estimate was
pessimistic, by 14.5 ps on average at the SRAM inputs (5th percentile +7.5 ps) and 6.5 ps on data
inputs, so hold repaired to a margin on it buys buffers that the routed layout does not need. The
one sign-off endpoint 8.3 ps below the flow was a scan input with 23.0 ps in the flow.

``engine_hold_margin`` is therefore 5 ps: it covers the 5th percentile of the estimate's error
in the trial (2.0 ps) and the 1st percentile of the sign-off's offset (1.5 to 1.9 ps). The rest
is left to the ECO on extracted wires.

4. Fix
======

``flow/engine/scan_order.tcl``, sourced from ``cts.tcl`` at the head of timing repair, stitches
the top's chains again once the tree and the SRAM clock hookup stand. It reads each domain's
flip-flops and chain numbers from the placement's chain files, takes the flip-flops by height
leaf after leaf, and cuts them into chains of equal share, south first, so that lengths, ports
and domains stay. Within its band a chain visits its leaves in lanes about 30 um tall
(``engine_scan_order_lane``), east and west in turn, and runs through each leaf's flip-flops
nearest first. The chain climbs or descends as its output port lies above or below its input
port. No chain ends on a synchronizer's first stage (``engine_scan_not_last``). Repeaters that
the placement had put on the old scan nets and that drive nothing afterwards are removed, and the
chain files are written again for the scan check. The script's figures were::

    scan_order: clk, 1261 leaves, chains 3817/3816/3816/3816 from 32
    scan_order: pclk, 17 leaves, chains 64/64/64/63 from 36
    scan_order: 15520 flip-flops, 1275 leaf changes (were 11717), 50864 um between flip-flops
    (was 59626), 30 repeaters removed

Hold is repaired after the tree to 5 ps over the constraints' 8 ps. The global routes repair
setup alone. The ECO stage (``flow/engine/eco.tcl``) now repairs hold on the route's extraction
after its leaf splits, at a margin of -0.01 ps, and its changed nets are routed again as for its
other repairs. At a margin of 0 to 2 ps the layout tool also padded ends that already met hold,
968 to 1,166 buffers on the route of trial 3, so the ECO's margin lies just under zero and the
tree's margin carries the sign-off offset.

5. Trials
=========

Each idea was judged at the tree and the global route before routing, with the trials listed
below. Buffers are the hold buffers added by each stage.

==================================== ======== ========= ======== ==========================================
Trial                                Tree     Global    ECO      Outcome
                                              route
==================================== ======== ========= ======== ==========================================
1: leaf order, 15 ps at tree and     2,644    5,429     .        stopped at the global route, 8,073 in all
global route
2: leaf order, 15 ps, no hold margin 2,644    184       .        routed: hold FF +5.9, setup SS +69.7
on global routes
Leaf order, 5 ps at tree and global  2,223    4,411     178      setup SS +5.9 on global routes; 6,812 in
route, ECO at 3 ps                                               all
3: 5 ps, no margin on global routes, 2,223    348       1,134    hold FF +9.8, 3,705 in all; the ECO's
ECO at 3 ps                                                      buffers were padding
5 ps, global routes repaired to      2,223    1,411     .        judged at the global route only
-0.01 ps
8 ps, no margin on global routes     2,262    275       .        detailed route ended with 29 faults at the
                                                                 first sum macros' pin edges
Run of this record: 5 ps, no margin  2,223    348       0        hold FF +3.4, setup SS +66.4, 2,571 in all
on global routes, ECO at -0.01 ps
==================================== ======== ========= ======== ==========================================

The setup repair of the global routes still added hold buffers (119, 21 and 208 in three passes)
where it found hold misses on its own estimates. The run of this record reproduced trial 3 up to
the ECO. Two further runs of ``make engine-final``, after edits of comments and of one redundant
estimate in ``scan_order.tcl``, gave the same DEF, netlist, SPEF and chain files (equal SHA-256),
so the figures below stand for the scripts as delivered.

6. Results
==========

The figures of the before and the after are listed below. Cells are the top's own without taps,
fillers, tiles and SRAMs, slacks are those of the flow's final report, and the overflow is the
router's count of gcell edges short of tracks at the end of global routing.

======================================= =================== ===================
Figure                                  Layout of 4ecf598   This run
======================================= =================== ===================
Hold buffers at the top                 13,744              2,571
Their cell area                         1,107.4 um2         212.3 um2
Top placed cells                        61,540              50,317
Hold buffers on scan inputs             6,042               163
Hold buffers on data inputs             1,714               568
Other hold buffers (SRAM, ports, gates) 5,988               1,840
Hold buffers in the tile                874                 874 (not rebuilt)
Setup SS, setup FF                      +45.5, +349.0       +66.4, +365.9
Hold SS, hold FF                        +40.7, +8.4         +19.3, +3.4
Global route overflow                   1 gcell edge        1 gcell edge
Detailed route faults, after repairs    0                   0 (21, 3, then 0)
Sign-off setup, hold                    +63.6, +6.4         +81.7, +3.7
======================================= =================== ===================

The stage figures of the run are listed below (``build/engine/reports/STAGE_timing.txt``). Every
TNS is 0 except where given.

=========================== ========== ========== ========== ========== =======
Stage                       Setup SS   Setup FF   Hold SS    Hold FF    Cells
=========================== ========== ========== ========== ========== =======
Tree built, chains ordered  -78.7      +345.9     -62.8      -36.9      47,714
After tree repair           +61.9      +345.7     +25.7      +5.6       49,950
Global route, before repair +49.9      +337.8     -0.5       -15.4      49,950
Global route                +49.9      +337.8     +9.8       -0.3       50,316
Detailed route              +66.4      +365.9     +19.3      +3.4       50,316
ECO and final               +66.4      +365.9     +19.3      +3.4       50,317
=========================== ========== ========== ========== ========== =======

Before repair the ordered chains left 1,217 endpoints short of the 5 ps margin at the tree, where
the landing layout had left 6,656 short of 15 ps (2,191 at 15 ps with the chains ordered). The
setup miss of the built tree was a single load: chain 35 now ends on
``u_xbar.g_destination[4].u_queue.g_fifo[7].u_fifo.g_entry[2].data[33]`` at (68.7, 204.8) um,
and its output drove 39.5 fF on the way to the port buffer of ``scan_out[35]`` at (1.3, 56.8) um. Electrical repair
buffered it, as its setup at the tree's repair shows. The global route's worst hold of -0.3 ps is
on its own estimate, and the extracted wires read +3.4 ps there with no ECO buffer.

7. Checks
=========

``signoff run signoff/engine.toml --only slack,electrical -j 4 --out build/signoff/hold-slack``
took 5 minutes 36 seconds and ended::

    PASS  electrical   13 of 13 items passed, 332 s
    PASS  slack        42 of 42 items passed, 334 s
    figures: period_ns=1.176 setup_slack_ns=0.081711 hold_slack_ns=0.003664

Its worst hold was ``edge_data[1]`` to ``u_edge_port0.skid_data[1]`` at FF (+3.7 ps), and at SS
+17.7 ps on a scan input. ``make check-scan`` passed in 10 seconds: the 4 tile chains and all 40
engine chains shift at their listed lengths and inversions (chain 32 3,817 inverted, 33 to 35
3,816, 36 to 38 64, 39 63 inverted). A walk of the routed netlist from each ``scan_in`` port
through the scan inputs, past buffers, met the flip-flops of each chain file in its listed order
and ended at the chain's ``scan_out`` port.

8. Not Checked
==============

- The shift check measures each chain's delay and polarity, not its order: the placement's chain
  files, with the old order, also passed it on the new netlist. The order was checked only by the
  netlist walk of section 7, a script that is not part of the project.
- Power was not measured. The figure of about 3.6 mW for the hold buffers at full load is that of
  the landing layout, and the power ratios of the own checks were not rerun.
- No whole sign-off was run, so crossings, clocks, routing, DRC, LVS and the other checks were
  not judged on this layout. That no chain ends on a synchronizer's first stage was checked on
  the chain files by name only (the seven first stages stand inside chains 34, 38 and 39).
- Hold at FF is +3.7 ps at sign-off, against +6.4 ps on the landing layout. Flat timing across
  the hierarchy (``make check-flat-timing``) and the other own checks were not rerun.
- The offsets of section 3 rest on one placement and one seed. The trial at 8 ps was not routed
  to the end, so its buffer count after routing is unknown.
- The tail of chain 35 runs about 215 um from its last flip-flop to its port, a long net that
  electrical repair buffers. The lane order ends each chain at the west end of its band, not next
  to its output port.
