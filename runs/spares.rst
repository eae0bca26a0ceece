.. ----------------------------------------------------------------------------
.. spares.rst : spare cell groups in both floorplans
.. ----------------------------------------------------------------------------

==========================
Spare Cells in Base Layers
==========================

Release 1.3 adds groups of spare cells to both floorplans (plan, section 10) and changes no
function. The layouts below were built one after the other on the same synthesized netlists as
release 1.2, at 4 threads. Figures are those that each stage printed at its end (the flow's own
extraction, SS setup and FF hold) unless the sign-off command is named.

1. Tied Clock Pins
==================

The first layout tied every spare input, the flip-flops' clock pins among them. Both levels
routed clean, but an early sign-off run of the placed tile failed the constrained check on every
spare flip-flop:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed, 88 s
           fail registers: 18 registers are clocked in no mode: spare_r0c0_sdfh_0/CLK, ...

A register with a tied clock pin cannot pass the sign-off command, so the spare flip-flops must
reach a clock.

2. Clock Pins on the Port Net
=============================

The second tile layout hung each spare flip-flop's clock pin on the clock port's net at the
floorplan, for the tree builder to reach like any register. The tree's skew rose from 10.3 to
23.8 ps, since 18 sinks now stood apart from the clusters, and the tile's setup fell by about
10 ps. This way was dropped.

================================ ============ ============ ============
Tile figure (stage)              Tied         On port net  On leaf
================================ ============ ============ ============
Tree skew (ps)                   10.3         23.8         10.3
Setup, final (ps)                +22.6        +13.3        +25.3
Hold at FF, final (ps)           +10.2        +11.2        +11.9
Cells, final                     18,289       18,325       18,439
================================ ============ ============ ============

3. Clock Pins on a Leaf
=======================

The clock tree is now built without the spares, and the stage then moves each spare flip-flop's
clock pin from its tie to a leaf of the built tree. The tree is the one built without spares. The
tile gained its setup back (last column above).

The first choice was the nearest free leaf (buffers alone to the port). Those layouts signed off
at both levels, but the own power check then read the idle window at 2.810 mW (6.7% of full load)
and two scattering at 13.753 mW (33.03%), against release 1.2's 2.323 and 13.354 mW and the
targets of at most 2.542 mW and 6.0%, and 13.98 mW and 33.0%. Each tile's idle power rose from
0.122 to 0.157 mW and the top's from 1.346 to 1.551 mW, since every spare clock pin toggled in the
idle window, some on stubs of up to 100 um. The stage now takes the nearest leaf behind a clock
gate, which stops while its unit is idle (section 6).

4. Groups in the West Control Region
====================================

The first engine layout with leaf clocks had eight groups in the west control region, one every
30 um at its middle. The residual adder there missed setup by 12.3 ps on the global routes, and
the setup repair, which could not close the last 0.1 ps by sizing, ran hold rounds on the global
route estimates that read the stream input registers up to 34 ps short and added 1,807 hold
buffers there. The final layout then held 3,156 hold buffers at the top, against at most 3,056.

.. code-block:: text

   [INFO RSZ-0046] Found 1194 endpoints with hold violations.
       final |      38 |    1807 |            0 |    +0.3% |  -2.994 |  -3.787 | u_edge_port5.main_data\[60\]$_SDFF_PP0_/D
   hold_groups: 3156 hold buffers in 17 groups, 338 in others, worst hold at FF 7.0 ps

Two layouts with four west groups ran side by side, one at the region's middle and one against
its west edge.

================================ ============ ============ ============
Engine figure (stage)            8 groups     4, middle    4, west edge
================================ ============ ============ ============
Setup, global route (ps)         +44.4        +19.2        +10.1
Cells after global route         53,367       51,165       51,222
Setup, final (ps)                +47.9        +47.3        +29.4
Hold at FF, final (ps)           +6.6         +7.1         +6.6
Cells, final (spares included)   53,402       51,486       51,558
================================ ============ ============ ============

Four groups at the middle were taken. Their global routes met setup with no repair, and the
final layout holds 870 spares at the top. Its worst setup path is in the output queue of
destination 6, not in the west.

5. Clock Tree Stage Run Twice
=============================

Before release 1.3 the engine's clock tree stage wrote its chain order over the placement's chain
files, and a second run on the same placement started from that order (power recovery record,
section 4). The stage now writes files of its own. ``make engine-cts-repeat`` copied the placement
of the layout taken above (four west groups, scripts of commit fba8e5c) and its chain files into
one scratch folder and ran the stage twice there, at 4 threads. Both databases and all chain files
were equal byte for byte, and equal to those of the flow's own run of the stage. The same result
came from the placement with eight west groups.

.. code-block:: text

   cmp build/engine/cts_repeat/cts_first.def build/engine/cts_repeat/cts_second.def
   engine-cts-repeat: both runs wrote equal databases (119641 DEF records) and equal chain files

The same comparison was not run on the old stage, whose second run was seen to differ in
release 1.2's record.

6. Gated Leaves
===============

With each spare flip-flop on the nearest gated leaf of its clock, the whole run of commit
5d1a74f gave SIGNOFF PASS at both levels (with the command's record option) and the own power
check read the windows below, in mW at TT.

=============================== ============ ============ ============
Window                          Release 1.2  Free leaves  Gated leaves
=============================== ============ ============ ============
Full load (all scattering)      41.340       41.636       41.149
Idle, APB alive                 2.323        2.810        2.346
Two scattering                  13.354       13.753       13.239
Idle share of full load         5.6%         6.7%         5.7%
Two-scatter share               32.3%        33.0%        32.2%
=============================== ============ ============ ============

The farthest tile spare now stands 5.1 um from its leaf driver (34.1 um on free leaves). At the top
the farthest stands 111.4 um away, a ``pclk`` spare of group ``west3``, whose clock has few gated
leaves; ``pclk`` runs at 10 ns and the clock slew of the top stays within its limit (52.8 ps at
TT against 60 ps).

7. Engine Setup Slack
=====================

The engine's worst setup slack in sign-off fell from +105.2 ps (release 1.2, residual adder in the
west) to +60.0 ps. The paths that now bind run from an output queue FIFO's read pointer to the
queue's update register, in several destinations at once (+59.3 to +62.1 ps in the first whole
run on free leaves), and were not among release 1.2's worst. Read from the layout, the path of
destination 1 runs from the read pointer at (160.3, 37.8) um down through the arbiter and select
logic to the update register at (149.3, 14.0) um, around group ``slot1e``, which stands at x 152.2
to 157.1 um, y 25.1 to 25.9 um, among that logic. Each slot's east group stands at the same place
in its own queue's logic. The queue's logic spreads around the group, and the select tree's
last stages take the longer wires. The paths meet with 60 ps to spare, and a layout with the
east groups moved out of the queues was not tried.

.. code-block:: text

   0.0593 Startpoint: u_xbar.g_destination[1].u_queue.g_fifo[2].u_fifo.read_ptr[0]$_SDFFE_PP0P_
          Endpoint: u_xbar.g_destination[1].u_queue.update_q[11]$_DFF_P_
   0.0617 Startpoint: u_xbar.g_destination[6].u_queue.g_fifo[5].u_fifo.read_ptr[1]$_SDFFE_PP0P_
          Endpoint: u_xbar.g_destination[6].u_queue.update_q[29]$_DFF_P_

8. Release 1.4: Spares Clear of the Binding Logic
=================================================

Release 1.4 moves three kinds of engine spares and leaves the tile's groups where release 1.3
put them. The engine layouts below were built one after the other on release 1.4's synthesized
netlist (release 1.3.1's function in the RTL) and release 1.3's tile, at 4 threads. Setup and
hold are the flow's own figures on its extraction unless the sign-off command is named.

The changes are listed below.

- The east group of each band slot (``slotTe``) moves from the middle of the output queue's
  logic, east of the sum banks at the band's mid-height, to the pocket between the sum banks and
  the die edge. In release 1.3's layout that pocket held 30 to 71 cells of a slot.
- West group 1 moves from 90 to 105 um up the west region, 10 um below the channel, where the
  placer puts the command crossing's data gate, the only gated ``pclk`` leaf. Its two scan
  flip-flops take ``pclk``. The scan flip-flops of the other west groups now take ``clk`` on
  their nearest gated leaf, since all eight ``pclk`` spares of release 1.3 hung on that one leaf
  and the farthest stood 111 um from it.
- The three spare flip-flops of group ``chan3`` stand 75 um from the nearest gated ``clk`` leaf.
  The ECO stage on the routed database moves each spare flip-flop farther than 30 um from its
  leaf's driver to the leaf of the nearest register of its clock (18 to 20 um away).

8.1 What Binds the Engine
-------------------------

With the groups moved, the engine's worst paths still ran from an output queue FIFO's read
pointer to the queue's update register (``make report-spare-paths``). They stand 12 to 23 um
from the nearest group, no nearer than in release 1.3, and met with +50.5 ps on the flow's
extraction against +46.5 ps in release 1.3's layout. The groups were not the cause.

Release 1.2's commit was built again from a clean checkout for comparison. Its queue paths met
with +106.5 to +135.5 ps (one per destination), release 1.4's with +50.5 to +72.0 ps. Both
clock the read pointer and the update register within 2 ps of each other. The data path is the
difference: 25 cells and 1,002.5 ps in release 1.2's netlist, 26 cells and 1,049.5 ps in release
1.4's, with more RVT cells. The netlists come from different synthesis runs, and the flow's
setup repair leaves a path alone once it meets, so their slack followed each synthesis.

.. code-block:: text

   release 1.2  u_xbar.g_destination[5].u_queue ... read_ptr[0] -> update_q[14]  arrival 1409.3  slack 106.5
   release 1.4  u_xbar.g_destination[2].u_queue ... read_ptr[0] -> update_q[14]  arrival 1457.6  slack  50.5

8.2 Setup Margin
----------------

Three ways of giving these paths a margin were tried, each on the same netlist and floorplan.

=============================== ========== ========== ========== ===========
Figure                          No margin  Placement  Global     Routed
                                           and global routes     database
                                           routes     alone      (taken)
=============================== ========== ========== ========== ===========
Setup, final (ps)               +50.5      +104.0     (failed)   +79.6
Setup, sign-off command (ps)    ..         +116.0     ..         +90.9
Cells, final                    52,622     52,462     ..         52,624
Hold buffers at the top         3,032      1,963      ..         3,033
Idle power (mW, share)          2.450,     2.555,     ..         2.462,
                                5.9%       6.2%                  5.9%
Two scattering (mW, share)      13.400,    13.481,    ..         13.412,
                                32.4%      32.6%                 32.4%
=============================== ========== ========== ========== ===========

A repair to 60 ps at placement and on the global routes gave the best slack and the fewest hold
buffers, but the moved placement changed the clock tree: 1,838 clock buffers against 1,675, and
the ungated part of the tree took 1.282 mW in the idle window against 1.176 mW, so idle power
went over release 1.2's target of 2.542 mW and 6.0%. At the global routes alone the repair
stopped at -5.3 ps and the routing stage failed. The ECO stage on the routed database now
repairs setup to 80 ps by sizing alone, with the tree fixed: the cells, the hold buffers and the
power stay those of the layout without margin, and the sign-off command read +90.9 ps. The last
column is that layout with the clock changes of section 8.3.

8.3 Clock Slew
--------------

The engine's worst clock slew at TT was 52.8 ps in release 1.3, on a ``pclk`` spare of ``west3``.
With the ``pclk`` spares beside their leaf it moved to the ``chan3`` spares (47.4 ps), and with
those on a near leaf to the two stages of the core reset synchronizer (53.4 ps). The clock tree
stage hangs both stages on the tree net above their leaf, which clocks them early, and that net's
driver stood far from them. The ECO stage now moves them to a copy of that driver placed beside
them, fed from the same net. The worst clock slew at TT is then 37.8 ps, at an SRAM clock pin
(sign-off command's timing at TT, read from its per-pin report).

Moving spare clocks or splitting leaves before or at the tree was also tried. Hanging the
``chan3`` spares on a free leaf at the tree stage changed everything after it and left 3,230
hold buffers. Splitting every leaf whose clock slew at SS exceeded 56 ps on the routed database
split 11 leaves and added 357 hold buffers. Neither was kept.

8.4 Worst Paths and the Nearest Groups
--------------------------------------

``make report-spare-paths`` lists each level's ten worst setup paths at SS on the flow's own
extraction, one per endpoint, with the group nearest to any cell of the path and its distance
from that cell's centre. The figures below come from release 1.4's run (Release Runs, section 1),
with register names shortened. The tile is release 1.3's: its groups stand on the 3 x 3 grid,
and its worst paths in apply's residual and damping units and accumulate's adder pass 0.6 to
5.8 um from a group, with the tile's slack 14.2 ps above release 1.2's.

.. code-block:: text

   rank  slack_ps  cells group     dist_um  startpoint -> endpoint
   1         31.1     29 r2c0          1.4  u_apply.u_residual.large_significand_q[2] -> u_apply.u_residual.sum[6]
   2         31.2     29 r2c0          1.4  u_apply.u_residual.large_significand_q[2] -> u_apply.u_residual.sum[13]
   3         31.6     29 r2c0          1.4  u_apply.u_residual.large_significand_q[2] -> u_apply.u_residual.sum[9]
   4         31.6     29 r2c0          1.4  u_apply.u_residual.large_significand_q[2] -> u_apply.u_residual.sum[10]
   5         31.9     29 r2c0          1.4  u_apply.u_residual.large_significand_q[2] -> u_apply.u_residual.sum[12]
   6         37.2     25 r2c2          2.8  u_apply.sum_operand[15] -> u_apply.u_damp.partial_high_q[23]
   7         39.6     31 r1c2          1.8  u_accumulate.u_add.subtract_q -> u_accumulate.u_add.sum[10]
   8         39.7     21 r0c2          5.8  u_accumulate.a2_own_select[3][5] -> u_accumulate.u_add.small_aligned_q[0]
   9         39.7     31 r1c2          1.8  u_accumulate.u_add.subtract_q -> u_accumulate.u_add.sum[14]
   10        40.2     27 r2c0          0.6  u_apply.u_residual.small_aligned_q[22] -> u_apply.u_residual.sum[4]

At the engine nine of the ten run from an output queue's read pointer to its update register, all
within 3 ps of the 80 ps margin that the routed database's repair gives them. The east groups
stand 6.2 to 23.8 um from them, and the three groups within 4 um of a path are ``slot7w`` and
``slot3w``, west of the rank macros, and ``west2`` beside the residual adder.

.. code-block:: text

   rank  slack_ps  cells group     dist_um  startpoint -> endpoint
   1         79.6     23 slot6w       10.5  u_xbar.g_destination[5].u_queue.g_fifo[3].u_fifo.read_ptr[0] -> u_xbar.g_destination[5].u_queue.update_q[16]
   2         79.7     23 slot7w       22.3  u_xbar.g_destination[6].u_queue.g_fifo[5].u_fifo.read_ptr[0] -> u_xbar.g_destination[6].u_queue.update_q[6]
   3         80.0     23 slot6e       19.4  u_xbar.g_destination[6].u_queue.g_fifo[5].u_fifo.read_ptr[0] -> u_xbar.g_destination[6].u_queue.update_q[1]
   4         80.1     24 slot1w       13.0  u_xbar.g_destination[0].u_queue.g_fifo[0].u_fifo.read_ptr[1] -> u_xbar.g_destination[0].u_queue.update_q[14]
   5         80.2     25 slot5e       23.8  u_xbar.g_destination[5].u_queue.g_fifo[3].u_fifo.read_ptr[1] -> u_xbar.g_destination[5].u_queue.update_q[20]
   6         80.3     25 slot7w        3.6  u_xbar.g_destination[7].u_queue.g_fifo[3].u_fifo.read_ptr[0] -> u_xbar.g_destination[7].u_queue.update_q[0]
   7         81.2     23 slot6e        6.2  u_xbar.g_destination[6].u_queue.g_fifo[5].u_fifo.read_ptr[0] -> u_xbar.g_destination[6].u_queue.update_q[13]
   8         81.6     26 slot5e       19.7  u_xbar.g_destination[5].u_queue.g_fifo[7].u_fifo.read_ptr[0] -> u_xbar.g_destination[5].u_queue.update_q[11]
   9         81.9     25 slot3w        3.9  u_xbar.g_destination[3].u_queue.g_fifo[6].u_fifo.read_ptr[1] -> u_xbar.g_destination[3].u_queue.update_q[24]
   10        82.1     19 west2         3.4  u_residual_sum.operand_q[0] -> u_residual_sum.u_adder.small_aligned_q[14]
