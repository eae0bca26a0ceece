.. ----------------------------------------------------------------------------
.. power_recovery.rst : power by place, hold buffers at their cause
.. ----------------------------------------------------------------------------

============================================================
Power Recovery and Hold Buffers at Their Cause (Release 1.2)
============================================================

1. Design
=========

Release 1.1 met the two-scatter limit of 35% with 14.549 of 42.358 mW (34.3%) and held 5,021 hold
buffers at the top, against 3,056 in release 1.0. Release 1.2 aims at a two-scatter window of at
most 13.98 mW and at most 33.0% of its own full load, with idle no higher than 2.542 mW and
6.0%, at most 3,056 hold buffers at the top and a smaller clock-arrival spread of the top's
``clk`` registers at SS. This record follows the layouts that decided the changes. Every figure
comes from ``make check-power`` (TT, engine bench activity on the final netlists, extracted
wires, the windows and method of release 1.1), ``make report-hold-groups``, the clocks and flat
timing checks, each run on the routed layout named in its table, at 4 layout threads.

The power check now keeps each session's per-instance power and breaks every window down by unit
and by place (``flow/checks/power_places.py``). Logic and buffers go to the unit whose registers
they reach first, clock buffers to the one unit below them; a buffer that serves several units
is clock trunk. The grouped figures add to each level's total within 0.01% on every run below.

2. Where the Power Went in Release 1.1
======================================

The top's two-scatter and idle windows of release 1.1 are listed below by unit (mW).

==================== ======= ======= =============================================================
Unit                 Two     Idle    Largest parts in the two-scatter window
==================== ======= ======= =============================================================
Output queues        2.282   0.053   gated clock buffers 0.674, flip-flops 0.817, logic 0.396
Clock trunk          0.986   0.986   93 buffers that serve several units or a tile pin
Input stages         0.677   0.060   sources 0 and 1 take 0.631
SRAM wrappers        0.645   0.048   hold buffers 0.154, logic 0.254, repair 0.133
Stream registers     0.602   0.074   edge ports 0 and 1 take 0.533, hold buffers 0.091
West control         0.463   0.301   free clock buffers 0.159, free flip-flops 0.143
Band hops            0.424   0.011   update registers 0.156
Top                  6.081   1.534
==================== ======= ======= =============================================================

Every output queue took 0.26 to 0.30 mW, although only sources 0 and 1 sent. Its gate opened the
pointers, flags and entry gates of all eight source FIFOs whenever any of them was busy. The
trunk's 93 buffers split into 40 that serve both bands, 18 for several north slots, 9 for the
tiles' clock pins and 34 for one slot each.

The tiles took 8.469 mW of the window. A scattering tile took 2.09 mW, 1.37 of it in scatter. An
accumulating-only tile took 0.72 mW against 0.126 idle, 0.64 of it in accumulate. Its adder
domain took 0.100 mW and its select registers 0.033, against 0.060 and 0.022 at the workload's
rate per update. With isolated updates the adder's clock ran a third cycle (A4) and the selects a
second one, only to load cleared values.

3. Hold Buffers by Cause
========================

The top's hold buffers of release 1.1 and of the release layout are listed below by launch and
capture (two-scatter power in mW; clock arrivals are late arrivals at FF, in ps).

======================================= ====== ====== ======== ====== ====== ========
Group                                   1.1    1.1    1.1      1.2    1.2    1.2
                                        count  power  capture  count  power  capture
                                                      less                   less
                                                      launch                 launch
======================================= ====== ====== ======== ====== ====== ========
SRAM inputs from a tile                 2,695  0.140  +25.6    437    0.021  -50.4
Stream input port to register           1,455  0.091  +3.8     912    0.052  -5.7
SRAM inputs from the top                374    0.014  +13.9    62     0.001  -72.5
Crossbar queue to queue                 167    0.002  +6.3     147    0.001  +4.4
Scan segment and scan input to SI       183    0.001           251    0.001
Tile output to crossbar                 96     0.000  +12.3    285    0.009  +26.4
Others                                  51     0.000           88     0.000
Total                                   5,021  0.248           2,182  0.085
======================================= ====== ====== ======== ====== ====== ========

The SRAM clock gates tapped the register tree two levels above their nearest leaf, which clocked
the macros of ``u_mem7`` and ``u_mem6.u_sum1`` 25 to 70 ps after the tile registers that drive
their inputs, and the macros need 50 ps of hold. The edge port registers sat a few ps after the
mean arrival that the port budgets count from. Neither the tree's targets against the tiles'
insertion delay (model and flat within 3 ps) nor the balance of the band slots (slot means within
6 ps) was the cause.

4. Changes and Attempts
=======================

Each change below was estimated from the breakdown before its layout. The figures are those of
``make check-power`` on each layout (mW).

=================================================== ======== ======== ======== ====== ========
Layout                                              Two      Idle     Full     Two    Hold
                                                    (mW)     (mW)     (mW)     ratio  buffers
=================================================== ======== ======== ======== ====== ========
Release 1.1 (63844b3)                               14.549   2.542    42.358   34.3%  5,021
A: arrival targets, gates on upper taps (675c43d)   14.379   2.555    41.707   34.5%  1,605
B: A and FIFO gates on the free clock (6910ef0)     14.073   2.856    41.538   33.9%  1,757
C: arrival buffers, FIFO gates below the queue      13.613   2.614    41.571   32.7%  2,420
   gate, tile adder and selects (b407548)
D: C with FIFO gates on the free clock and tile     13.507   2.866    41.017   32.9%  1,446
   clock gates (04babdd)
E: group gates on early taps (5dc0087)              13.359   2.321    41.369   32.3%  2,240
Release layout, clean build of E's flow             13.354   2.323    41.340   32.3%  2,182
=================================================== ======== ======== ======== ====== ========

A. Each SRAM gate and each edge port data gate climbs the tree until its sinks reach a target: a
tile's SRAMs 30 ps ahead of its registers (its pin arrival and the model's insertion delay), the
edge ports 25 ps ahead of the mean. Estimated from the hold buffers' 0.248 mW: -0.17 mW with two
scattering. Measured -0.170 mW, and -0.651 mW at full load. The gates' pins and wires on the
upper nets delayed every register below those nets, and the spread of the top's ``clk``
registers grew from 85.6 to 123.3 ps.

B. Each queue FIFO got a gate of its own on the free clock. Estimated from the queues' gated tree
and the FIFO share of its sinks (48% idle with two sources): -0.40 mW. Measured -0.306 mW, but
the 64 gates grew the free tree by 52 buffers and idle rose by 0.301 mW.

C. The retargeted gates hung on one buffer each beside their tap (spread at the tree 51 ps), the
FIFO gates went below the queue gate, and the tile's adder clock stopped after A3 and its select
clock after A1. The tile change was estimated at -0.26 mW over six accumulating tiles and
measured -0.502 mW (tiles 8.469 to 7.967 mW), -0.243 mW at full load. Below the queue gate the
FIFO entries stood behind three gate levels, and the tree clocked every register 78 ps later on
average. The 16 arrival buffers took 0.20 mW in every window: idle missed.

D. The FIFO gates returned to the free clock, stacked at their queue gate, and a gate before each
tile's clock pin stopped the tiles while no command ran. The tile sessions of the power check take
a tile's clock activity from its own constraints, so each idle tile still read 0.122 mW, and the
free tree grew to 1.41 mW without the arrival buffers. Idle missed by more; the tile gates were
taken out again.

E. A gate of the group replaces each arrival buffer: a tile's three macro gates take their
clock from one gate open while the tile enables a bank or BIST runs, and each edge port stage
from one open while its lane is open or it holds a word. The FIFO gates stay below the queue gate
and stand at it. Estimated from layout C less the arrival buffers' 0.20 mW: idle about 2.42 mW.
Measured 2.321 mW (5.6%).

Layout E was built in a build folder whose clock-tree stage had run before on the same
placement. That stage orders the scan chains by clock leaf and writes the ordered chain files over
the placement's, so its second run started from the first run's order, and the layouts after the
tree differ from a clean build's from that point. The release layout is the clean build of the
same RTL and flow (release record); its figures lie within 0.5% of E's in every window.

A bound on the tree's skew was probed on two layouts (the tree builder's own option, 30 and 60
ps). It spread the registers over 86.4 and 80.3 ps but clocked them 40 ps later on average, and
was not taken.

5. Release Layout
=================

The top's power of the release layout by kind of cell is listed below against release 1.1 (mW).

=========================== =============== =============== ===============
Kind                        Full            Idle            Two scattering
=========================== =============== =============== ===============
Flip-flops, gated clock     5.434 / 5.183   0.005 / 0.005   1.615 / 1.434
Logic                       2.948 / 2.922   0.007 / 0.008   0.853 / 0.826
Repair buffers              2.309 / 2.444   0.001 / 0.002   0.523 / 0.573
Clock buffers, gated        2.397 / 2.081   0.005 / 0.005   0.959 / 0.685
Clock buffers, free         1.273 / 1.112   1.273 / 1.112   1.273 / 1.112
Clock gates                 0.665 / 1.061   0.072 / 0.062   0.283 / 0.355
Hold buffers                0.868 / 0.315   0.001 / 0.000   0.248 / 0.085
Port buffers                0.286 / 0.289   0.001 / 0.001   0.077 / 0.077
SRAM clock gates            0.209 / 0.213   0.018 / 0.000   0.074 / 0.067
Flip-flops, free clock      0.204 / 0.202   0.151 / 0.152   0.175 / 0.173
Top                         16.595 / 15.820 1.534 / 1.346   6.080 / 5.387
Tiles                       25.763 / 25.520 1.008 / 0.977   8.469 / 7.967
=========================== =============== =============== ===============

The clock-arrival figures of the release layout against release 1.1 are listed below (own clocks
report and flat timing, SS unless marked).

=============================================== ====================== ======================
Figure                                          Release 1.1            Final layout
=============================================== ====================== ======================
Top clk registers, min, mean, max (ps)          334.9, 383.3, 420.6    363.9, 421.0, 443.8
Spread of the top clk registers                 85.6 ps                80.0 ps
Tiles' registers in the engine, spread          25.0 ps                27.5 ps
Worst hold, engine sign-off and flat (FF)       +5.6, +7.1 ps          +4.2, +6.5 ps
=============================================== ====================== ======================

The accumulate loop's worst setup slacks at SS in flat timing are listed below (ps).

=============================== ========== ========== ==========
Layout                          Address    Read       Add
=============================== ========== ========== ==========
Release 1.1                     245.3      433.9      34.1
A (release 1.1 tile)            301.1      541.0      34.1
C (adder and select gates)      307.5      480.0      23.7
E                               203.6      427.2      23.7
Release layout                  211.7      447.9      23.7
=============================== ========== ========== ==========

Flat timing was not run on layouts B and D, which kept release 1.1's tile and C's tile.

The address lost 34 ps by design, since each SRAM is now clocked ahead of its tile's registers,
and the read gained from the same move once the hold buffers at the macro inputs were gone. The
add lost 10.4 ps. The gates are off the loop's data path, and their enables changed only; the
tile's new synthesis and placement map the adder's second stage differently (a 35-load inverter
after the exponent compare, less common clock path between launch and capture). The loop meets
with 23.7 ps. A tile layout that recovers the add's slack was not tried.

6. Not Run and Weaknesses
=========================

- The tiles' clock gates at the top (layout D) were not kept, although they stop an idle tile's
  tree in silicon: the power check cannot credit them without a change of its method.
- The stream input ports keep 912 hold buffers. A lead of more than 25 ps would remove most of
  them but comes near the ports' skew window of 58.8 ps, and was not tried.
- The SRAM enables were already held low while a bank is idle, since each comes from the tile's
  update, scatter, apply or init logic or from BIST, so no change was made there.
- Layout E was signed off with the command's record option before the release. The release
  layout was then judged by the command from its clean build, the engine with the record option
  (setup +105.2 ps, hold +4.2 ps), and its power figure taken again once the tile's own run stood
  beside it, since without that run the engine's power leaves out the tiles (105.3 against
  130.3 mW). No other layout of this record was signed off.
- A second run of the clock-tree stage on one placement reads the chain order that its first run
  wrote (section 4). The flow was not changed for it in this release; a clean build is exact.
